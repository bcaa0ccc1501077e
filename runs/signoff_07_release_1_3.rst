Sign-off 07: release 1.3, the clock rule by a metal-only ECO
============================================================

Release 1.3 adds ``kgeo_metal`` beside the five released configurations.
Its figures come from one ``make signoff`` of a clean checkout of commit
8e9eaaf, with ``build`` a new empty link, and from the ``--release`` run of
``kgeo_metal``. The commits after 8e9eaaf add only documentation and
records. The layout picture of the release is the close-up of record Metal
02, since the whole die looks as in 1.2.

Release build
-------------

``make signoff`` in a clean clone of 8e9eaaf (placed outside the project's
folder, so the sign-off command's lock check had no lock to read and stood
as not applicable; ``signoff lock`` in the project's folder at the same
commit reads ``LOCK PASS``, 0 of 5 locked files missing or changed) ran
from 16:40 to 18:55 (135 minutes) and ended with 18 passed, 0 failed. No
file of the checkout changed, so ``runs/signoff.csv`` stayed as committed,
and every configuration's record check passed within 2% of its rows.

==================  ======================  ==============================
configuration       sign-off                record check
==================  ======================  ==============================
``kgeo``            SIGNOFF PASS, 29        18 of 18
``kgeo_eco``        SIGNOFF PASS, 30        18 of 18
``kgeo_memclk``     SIGNOFF PASS, 31        18 of 18
``kgeo_deselect``   SIGNOFF PASS, 31        18 of 18
``kgeo_metal``      SIGNOFF PASS, 31        18 of 18
``kgeo_90``         SIGNOFF PASS, 30        18 of 18
==================  ======================  ==============================

Each count is one lower than in the earlier release builds, since the lock
check had nothing to read there.

The rebuilt 1.2 layout equalled the digest of the 1.2 release build before
the stage, and the 1.3 stage reproduced the routed DEF of record Metal 02
byte for byte (487 nets with new wires, setup +0.054 ns at ss in the
stage's own report). The project's own checks passed on all six layouts,
the 1.3 ones among them (``signoff-metal-checks``: 20 passed, 0 failed):

.. code-block:: text

   == check-metal-special
   PASS special nets of build/metal/final.def equal build/deselect/flow/final.def: 2 nets, 84964 records
   == check-metal-spacing
   NDR SPACING PASS: 31 rule shapes on 2 nets, no shape of another net within the rule's spacing
   == metal-gds-diff
   PASS changed layers 67/44 68/20 68/44 69/20 69/44 70/20 70/44 71/20 are all expected, and no other instance differs
   PASS utilization.routed: 46.83% (620,200 of 1,324,339 um2 left by the memories), routed bounds 43.0 to 47.0%
   SCAN TABLES PASS
   == equiv-metal
   (build/metal/equiv/report.json: verdict EQUIVALENT, compare_points_compared 1116 of 1116)
   == metal-selftests
   metal-antenna-selftest: the stage stops without the cure, as it should
   20 passed, 0 failed

Release run
-----------

``signoff run signoff/kgeo_metal.toml --release`` in the project's folder,
on the layout of record Metal 02 (the same files as at 8e9eaaf), 16
minutes, SIGNOFF PASS with 32 checks passed, the lock check among them:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  slack        39 of 39 items passed, 115 s
   PASS  clocks       16 of 16 items passed, 187 s
   PASS  frozen       9 of 9 items passed, 204 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  lvs          12 of 12 items passed, 539 s
   PASS  drc          3 of 3 items passed, 848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       6 of 6 items passed, 4 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.37768 hold_slack_ns=0.12232 power_mw=70.415
   SIGNOFF PASS kgeo_metal: 32 passed; not applicable: rebuilt, levels

Memory timing, the block's power and the drop rest on the memories'
typical-only views and on 6 mW for each memory, so they are estimates, as
in every release. Metal fill and density were not run.

Repeat on a replaced machine
----------------------------

The machine was replaced after the release, and every build result with
it. ``make signoff`` was run again on the new machine, with sign-off
command 1.6d, in a clean clone of commit 3966c65 (the release commit and
the README's 1.3 row; no file that builds or checks a layout differs from
8e9eaaf) with ``build`` a new empty link. This clone stood inside the
project's folder, so the lock check ran in every configuration. It ran from
20:01 to 22:22 (140 minutes) and ended with 18 passed, 0 failed; no file of
the checkout changed.

==================  ======================  ==============================
configuration       sign-off                record check
==================  ======================  ==============================
``kgeo``            SIGNOFF PASS, 30        18 of 18
``kgeo_eco``        SIGNOFF PASS, 31        18 of 18
``kgeo_memclk``     SIGNOFF PASS, 32        18 of 18
``kgeo_deselect``   SIGNOFF PASS, 32        18 of 18
``kgeo_metal``      SIGNOFF PASS, 32        18 of 18
``kgeo_90``         SIGNOFF PASS, 31        18 of 18
==================  ======================  ==============================

Each count is one higher than in the build of 8e9eaaf above, the lock check
(``PASS lock``). The figures lines equal the committed rows: ``kgeo_metal``
setup +0.37768 ns, hold +0.12232 ns, 70.415 mW; ``kgeo_deselect`` +0.37768
ns, +0.1243 ns, 70.405 mW; ``kgeo_90`` +0.45586 ns at 11.111 ns, +0.1042 ns,
74.216 mW. The rebuilt 1.2 base equalled the recorded digest (die 1,726,
pins 302, components 185,787, special nets 84,964 records), and the 1.3
stage's own checks passed as before (``signoff-metal-checks`` 20 passed,
``NDR SPACING PASS: 31 rule shapes on 2 nets``, the GDS comparison with only
mcon to met4 changed, equivalence 1116 of 1116).

The spacing check's script was then tidied (commit c110261, shared readers
in place of repeated code). On this build's 1.3 layout its report equals
the earlier script's but for the line of its run time, and its self-test
passes.
