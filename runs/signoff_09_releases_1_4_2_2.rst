Sign-off 09: releases 1.4 and 2.2
=================================

Releases 1.4 and 2.2 replace the three layouts that a processor takes, 1.3,
2.0 and 2.1, with functional ECOs that clear ``reg_ack`` through a
synchronizer of ``rst_reg_n`` alone (record Regack 01). Their figures come
from one ``make signoff SIGNOFF_FLAGS=--release`` of a clean checkout of
commit 426938a, with ``build`` a new empty link, which builds every layout
from synthesis on and makes the release runs of the three new
configurations. The commits after 426938a add only documentation and
records.

Release build
-------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of 426938a beside
the project's folder ran for 111 minutes and ended with 11 passed, 0
failed. It built every layout from synthesis on: the 1.2 layout equalled
the digest of its release build before the metal-only stage, and the 1.2,
1.3, 2.0 and 2.1 layouts and the three new ones came out byte-identical to
the working build's, whose ``--record`` runs wrote the three new rows of
``runs/signoff.csv`` (record Regack 01). No file of the checkout changed.

=============================  ======================  ===========  ============
configuration                  release run             lock         record
=============================  ======================  ===========  ============
``kgeo_regack``                SIGNOFF PASS, 32        2 of 2       18 of 18
``kgeo_90_regack``             SIGNOFF PASS, 32        2 of 2       18 of 18
``kgeo_90_compact_regack``     SIGNOFF PASS, 32        2 of 2       18 of 18
=============================  ======================  ===========  ============

``make lane-start-proof`` ran first and proved the lane start spacing for
the ``rtl`` and the grade's lanes.

Release runs
------------

.. code-block:: text

   figures: bench_cycles_per_event=20 bench_latency_cycles=100 ... power_mw=70.416 period_ns=12.5
            setup_slack_ns=0.37768 hold_slack_ns=0.038313
   SIGNOFF PASS kgeo_regack: 32 passed; not applicable: rebuilt, levels
   figures: bench_cycles_per_event=20 bench_latency_cycles=101 ... power_mw=74.219 period_ns=11.111
            setup_slack_ns=0.45586 hold_slack_ns=0.031084
   SIGNOFF PASS kgeo_90_regack: 32 passed; not applicable: rebuilt, levels
   figures: bench_cycles_per_event=20 bench_latency_cycles=101 ... power_mw=73.383 period_ns=11.111
            setup_slack_ns=0.43381 hold_slack_ns=0.038995
   SIGNOFF PASS kgeo_90_compact_regack: 32 passed; not applicable: rebuilt, levels

Each worst hold is the removal check of ``reg_ack``'s new clear at ff.
Drop is 4.5 mV (0.25%) for 1.4, 4.6 mV (0.26%) for ``kgeo_90`` and 4.6 mV
(0.25%) for ``kgeo_90_compact``. The rtl check's note on each says how many
compare points rest on random cycles (915 of 25,169 for 1.4), as in the
earlier releases.

Own checks
----------

======================================  ===========  =========================================
step                                    result       excerpt
======================================  ===========  =========================================
``signoff-regack-checks`` (1.4)         19 passed    utilization 46.84%; chain 0 of 88 flops;
                                                     clk_reg skew 0.128 ns at ss; equivalence
                                                     1,116 of 1,116, and 1.3 not equal
``regack90-checks``                     13 passed    utilization 43.82%
``equiv-regack90`` and its bad input    passed       1,119 of 1,119; 2.0 differs at reg_ack
``regack-compact-checks``               18 passed    utilization 45.32%; drop-in against 1.4;
                                                     fold comparison with inputs 8 apart;
                                                     same text as 2.2's kgeo_90 but the pair
``equiv-regack-compact`` and its bad    passed       1,107 of 1,107; 2.1 differs at reg_ack
input
======================================  ===========  =========================================

The reg_ack bench passed on all three RTL copies and failed as it should on
those of 1.2, 2.0 and 2.1; the lane spacing bench reached pair inputs 8
apart on all three copies with every result equal to the model's, and the
2.1 copy failed on its own assertion. The hand-off views of the three
layouts were read back in the working build (``make check-views``): within
6.7 ps (1.4), 6.0 ps and 7.9 ps (2.2) of flat timing at ss and 2.2 ps at
ff.

Not run or listed
-----------------

* ``make signoff-earlier`` was not run for this release, so the seven
  earlier layouts were not signed off again. The clean run built those that
  the new ones start from, and they came out byte-identical to the working
  build's.
* The hand-off views were written and read back in the working build, not
  in the clean run, from byte-identical layouts.
* The new benches run on the RTL only, and the worst hold of each new
  layout is the new clear's removal check at ff, below the flow's 50 ps
  hold margin (release notes, Open and listed items).
