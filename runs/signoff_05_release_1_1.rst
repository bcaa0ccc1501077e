Sign-off 05: release 1.1, the memory clock gates
================================================

A clean checkout of commit 0131f40, beside the locked limits, with ``build``
a link to an empty folder, ran ``make signoff``: synthesis, the frozen
layout to GDS, the kit update, the ECO to GDS, the memory clock ECO of
release 1.1 to GDS, the sign-off command on ``signoff/kgeo.toml``,
``signoff/kgeo_eco.toml`` and ``signoff/kgeo_memclk.toml``, and the
project's own checks on all three layouts. It took 55 minutes and
ended ``8 passed, 0 failed``. ``make handoff check-views
check-views-selftest`` and ``signoff run signoff/kgeo_memclk.toml
--release`` followed on the same layouts.

A first clean build, of commit a4339f1, failed in the 1.1 sign-off alone.
Nothing in ``make signoff`` had built the patched RTL copy that
``design_memclk.json`` names before the sign-off command read it, so design,
bench, coverage, mutants, gatesim and rtl failed on missing files, and
power, drop, goals and record with them::

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 20 named files do not exist: build/memclk/rtl/kgeo_clock_gate.sv, ...
   SIGNOFF FAIL kgeo_memclk (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, rtl, macros, power, ir, goals, record; not applicable: rebuilt, levels

The working tree had the copy from earlier runs, which hid the missing
prerequisite. Commit 0131f40 makes ``make memclk`` build the copy. The same
build passed the frozen design and the ECO with the figures below, and
the project's own checks on the 1.1 layout.

.. image:: signoff_05_release_1_1.png
   :width: 600
   :alt: routed release 1.1 layout, the same floorplan as the ECO's

``make signoff``::

   == signoff-run
   SIGNOFF PASS kgeo: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == signoff-checks
   == check-floorplan-routed
   == clock-report
   == signoff-eco-run
   SIGNOFF PASS kgeo_eco: 31 passed; not applicable: rebuilt, levels, faults
   == signoff-eco-checks
   == signoff-memclk-run
   SIGNOFF PASS kgeo_memclk: 32 passed; not applicable: rebuilt, levels
   == signoff-memclk-checks
   8 passed, 0 failed

``signoff run signoff/kgeo_memclk.toml --release`` (15 minutes)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        14 of 14 items passed, 45 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 95 s
   PASS  crossings    5 of 5 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  placement    4 of 4 items passed, 136 s
   PASS  electrical   19 of 19 items passed, 137 s
   PASS  slack        39 of 39 items passed, 140 s
   PASS  corners      17 of 17 items passed, 148 s
   PASS  macros       15 of 15 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  mutants      2 of 2 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 219 s
   PASS  exceptions   3 of 3 items passed, 220 s
   PASS  constrained  19 of 19 items passed, 220 s
   PASS  sdc          23 of 23 items passed, 220 s
   PASS  gatesim      20 of 20 items passed, 221 s
   PASS  frozen       9 of 9 items passed, 241 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  routing      6 of 6 items passed, 341 s
   PASS  ir           2 of 2 items passed, 343 s
   PASS  rtl          7 of 7 items passed, 598 s
   PASS  lvs          12 of 12 items passed, 604 s
   PASS  drc          3 of 3 items passed, 912 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kgeo_memclk: 32 passed; not applicable: rebuilt, levels

The figures of the frozen design and of the ECO equal their rows of
``runs/signoff.csv`` and those of release 1.0, and the record check of each
run passed.

==========================  ===================  ===================  ===================
figure                      frozen design        ECO                  release 1.1
==========================  ===================  ===================  ===================
setup slack, ss             +0.759 ns            +0.380 ns            +0.378 ns
hold slack, worst corner    +0.124 ns            +0.133 ns            +0.127 ns
shift mode setup, ss        +9.878 ns            +9.733 ns            +9.740 ns
power                       81.6 mW              82.8 mW              69.9 mW
memories from Liberty       13.7 mW              13.7 mW              0.84 mW
IR drop, worst rail         0.30% (5.36 mV)      0.30% (5.40 mV)      0.25% (4.44 mV)
synthesized cells           43,285               43,395               43,419
routed utilization          45.06%               46.75%               46.80%
clk_core skew (sign-off)    0.38 ns              0.42 ns              0.42 ns
port skew                   0.20 ns              0.23 ns              0.23 ns
rtl check, compare points   904 of 25,131 on     914 of 25,131 on     927 of 25,139 on
left to random runs         random runs          random runs          random runs
DRC, LVS                    clean                clean                clean
bench                       20 cycles, 100       20 cycles, 100       20 cycles, 100
                            cycles, 92.5 m       cycles, 92.5 m       cycles, 92.5 m
==========================  ===================  ===================  ===================

Of every power figure, 48 mW is the 6 mW per memory that the power target
adds, and glitch power is not counted. The rtl check's note, as printed for
release 1.1, reads ``not a full proof: 927 of 25139 compare points rest on
20000 random cycles``. The project's own equivalence check
proved the routed 1.1 netlist equal to the 1.1 RTL (``make equiv-memclk``),
and failed the ECO's ungated layout against it on the eight memory clock
pins as it should. The unit testbench of the gated memory path passed, and
the three faults planted from ``signoff/kgeo_memclk.toml`` were caught.

``make handoff check-views check-views-selftest`` took 2 minutes. The views
check passed on all three layouts, and its three bad inputs failed as they
should. The release 1.1 models were
within 6.9 ps of flat timing at ss and 2.0 ps at ff. The project's
clock report gives the memories' clocks at 3.79 to 4.02 ns at ss on the 1.1
layout, against 3.69 to 3.86 ns on the ECO's.

Memory timing, memory power, the block's power and the drop rest on the
memories' typical-only views and on 6 mW for each memory, so they are
estimates in every configuration. Metal fill and density were not run. The
macro left selected with its clock stopped (design review, row 33) was not
simulated at transistor level.
