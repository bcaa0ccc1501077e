Sign-off 08: release 2.1, the 90 MHz grade in the released outline
===================================================================

Release 2.1 adds ``kgeo_90_compact`` beside the six released
configurations. Its figures come from one ``make signoff`` of a clean
checkout of commit d60b436, with ``build`` a new empty link, and from the
``--release`` run of ``kgeo_90_compact``. The commits after d60b436 add
documentation, records, and a tidier reader in the drop-in check, whose
reports on the released layouts are unchanged apart from their read-time
lines (commit 014a18f). The picture of the release is that of record
Compact 02, whose final layout the clean build reproduced byte for byte.

Release build
-------------

``make signoff`` in a clean clone of d60b436 beside the project's folder
(so the sign-off command's lock check read the lock) ran from 03:05 to
05:59 (174 minutes) and ended with 21 passed, 0 failed. No file of the
checkout changed, so ``runs/signoff.csv`` stayed as committed, and every
configuration's lock and record checks passed.

======================  ======================  ==============================
configuration           sign-off                record check
======================  ======================  ==============================
``kgeo``                SIGNOFF PASS, 30        18 of 18
``kgeo_eco``            SIGNOFF PASS, 31        18 of 18
``kgeo_memclk``         SIGNOFF PASS, 32        18 of 18
``kgeo_deselect``       SIGNOFF PASS, 32        18 of 18
``kgeo_metal``          SIGNOFF PASS, 32        18 of 18
``kgeo_90``             SIGNOFF PASS, 31        18 of 18
``kgeo_90_compact``     SIGNOFF PASS, 31        18 of 18
======================  ======================  ==============================

The six released configurations kept their rows of ``runs/signoff.csv``
and their figures, and their own checks passed as in record Sign-off 07
(the 1.3 checks 20 of 20, the grade's 12 of 12 with its equivalence, 1,119
of 1,119 compare points, and its lane and CORDIC proofs). The 2.1 layout's
DEF came out byte-identical to that of record Compact 02. Its own checks
and proofs:

.. code-block:: text

   == compact-checks
   PASS utilization.routed: 45.31% (600,106 of 1,324,339 um2 left by the memories), routed bounds 43.0 to 47.0%
   PASS build/grade90_compact/flow/7_final.def equals build/metal/final.def in die, 302 pins and their order, 8 memories and 2465 met4 and met5 special shapes and vias
   fold comparison: the folded pair gives the 2.0 pair's results, on time, on every seed
   PASS 21 RTL files, all but kgeo_cordic_pair.sv the same text as in 2.0
   15 passed, 0 failed
   == compact-equiv
   grade layout against its RTL: EQUIVALENT (exit 0), 1107 of 1107 compare points proved, 0 unproved (35298 in the netlist), 32 s
   21 passed, 0 failed

Release run
-----------

``signoff run signoff/kgeo_90_compact.toml --release`` on the same layout
(built in the project's build folder from the files of d60b436)::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1171 s
   PASS  faults       12 of 12 items passed, 157 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles_per_event=20 bench_latency_cycles=101 bench_position_error_m=92.5 synth_cells=42864 ...
            power_mw=73.38 period_ns=11.111 setup_slack_ns=0.43381 hold_slack_ns=0.11262
   SIGNOFF PASS kgeo_90_compact: 31 passed; not applicable: frozen, rebuilt, levels

The hand-off views of 2.1 were written from that layout and read back by
``make check-views-grade90_compact`` (models within 7.9 ps of flat timing
at ss and 2.2 ps at ff). CI on a clean clone of d60b436 with an empty HOME
passed 30 steps, 0 failed, in 12 minutes.

Not run: metal fill and density. Memory timing, power and drop are
estimates from the memories' typical-only views, as in every release.
