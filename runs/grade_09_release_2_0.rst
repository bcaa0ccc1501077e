Grade 09: release 2.0
=====================

Release 2.0 adds the 90 MHz grade ``kgeo_90`` beside the four released
configurations. Its figures come from one ``make signoff`` of a clean
checkout of commit f1cd81a, with ``build`` a new empty link, and from the
``--release`` run of the grade on the same layout as record Grade 08. The
commits after f1cd81a add only documentation and records.

Release build
-------------

``make signoff`` in a clean clone of f1cd81a ran from 05:05 to 07:06
(121 minutes) and ended with 15 passed, 0 failed. No file of the checkout
changed, so ``runs/signoff.csv`` stayed as committed, and every
configuration's record check passed within 2% of its rows.

==================  ======================  ==============================
configuration       sign-off                record check
==================  ======================  ==============================
``kgeo``            SIGNOFF PASS, 30        18 of 18
``kgeo_eco``        SIGNOFF PASS, 31        18 of 18
``kgeo_memclk``     SIGNOFF PASS, 32        18 of 18
``kgeo_deselect``   SIGNOFF PASS, 32        18 of 18
``kgeo_90``         SIGNOFF PASS, 31        18 of 18
==================  ======================  ==============================

The project's own checks passed on all five layouts, the grade's twelve
among them (``grade90-checks``: 12 passed, 0 failed). On the grade the
build also proved:

.. code-block:: text

   grade layout against its RTL: EQUIVALENT (exit 0), 1119 of 1119 compare points proved
   lane proof, grade RTL against the 1.2 netlist: EQUIVALENT (exit 0), 75 of 75 compare points proved
   CORDIC proof, grade RTL against the 1.2 netlist: EQUIVALENT (exit 0), 127 of 127 compare points proved
   15 passed, 0 failed

The grade's figures in this build equal those of record Grade 08 (setup
+0.456 ns, hold +0.104 ns, 74.2 mW, 47,013 synthesized cells, 101 cycles),
and its routed DEF equals the one of that record byte for byte. The 1.0,
1.1 and 1.2 figures are those of their releases.

Release run of the grade
------------------------

``signoff run signoff/kgeo_90.toml --release`` on the layout of record Grade
08 (built at 82daa31, the same files as at f1cd81a):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1339 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 37 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.45586 hold_slack_ns=0.1042 power_mw=74.216
   SIGNOFF PASS kgeo_90: 31 passed; not applicable: frozen, rebuilt, levels

``signoff/pending`` was empty, and the locked files equalled the lock.

CI
--

``.ci/run`` on a clean clone of f1cd81a with an empty ``HOME``: 21 passed,
0 failed in 7 min 32 s, while the release build ran beside it. The grade's
placed DEF of that run equals the one of record Grade 08 byte for byte.

What was not run
----------------

* ``make handoff`` and ``make check-views`` are not part of ``make signoff``.
  The grade's views were written and read back on the layout of record
  Grade 08 (``make handoff-grade90 check-views-grade90``, models within
  6.0 ps of flat timing at ss and 2.2 ps at ff).
* Memory timing, power and drop are estimates from the memories' typical
  views in every configuration.
