Sign-off 04: release runs of both configurations
================================================

A clean checkout of commit 0ae8ee4 ran ``make signoff``: synthesis, the
frozen layout to GDS, the kit update, the ECO to GDS, the sign-off command
on ``signoff/kgeo.toml`` and ``signoff/kgeo_eco.toml``, and the project's own
checks on both layouts. It took 45 minutes and ended ``6 passed, 0 failed``,
with SIGNOFF PASS for both configurations. The lock check had nothing to
compare there, because that checkout had no locked limits beside it, so the
checkout was then moved beside them and ``make handoff check-views
check-views-selftest`` and the two release runs were made on the same
layouts.

``make signoff``::

   == signoff-run
   SIGNOFF PASS kgeo: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   == signoff-checks
   == check-floorplan-routed
   == clock-report
   == signoff-eco-run
   SIGNOFF PASS kgeo_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   == signoff-eco-checks
   6 passed, 0 failed

``signoff run signoff/kgeo.toml --release`` (23 minutes)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 46 s
   PASS  bench        14 of 14 items passed, 46 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 119 s
   PASS  crossings    5 of 5 items passed, 128 s
   PASS  placement    4 of 4 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  macros       15 of 15 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  corners      12 of 12 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 228 s
   PASS  gatesim      20 of 20 items passed, 263 s
   PASS  clocks       16 of 16 items passed, 296 s
   PASS  exceptions   3 of 3 items passed, 296 s
   PASS  constrained  19 of 19 items passed, 296 s
   PASS  sdc          23 of 23 items passed, 296 s
   PASS  power        4 of 4 items passed, 334 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  ir           2 of 2 items passed, 390 s
   PASS  rtl          7 of 7 items passed, 676 s
   PASS  lvs          12 of 12 items passed, 714 s
   PASS  drc          3 of 3 items passed, 1084 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kgeo: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/kgeo_eco.toml --release`` (24 minutes)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  bench        14 of 14 items passed, 48 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  crossings    5 of 5 items passed, 109 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  slack        42 of 42 items passed, 144 s
   PASS  corners      17 of 17 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 161 s
   PASS  macros       15 of 15 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  mutants      2 of 2 items passed, 190 s
   PASS  gatesim      20 of 20 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 268 s
   PASS  exceptions   3 of 3 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 268 s
   PASS  sdc          23 of 23 items passed, 269 s
   PASS  power        4 of 4 items passed, 338 s
   PASS  frozen       9 of 9 items passed, 349 s
   PASS  routing      6 of 6 items passed, 363 s
   PASS  ir           2 of 2 items passed, 392 s
   PASS  rtl          7 of 7 items passed, 760 s
   PASS  lvs          12 of 12 items passed, 833 s
   PASS  drc          3 of 3 items passed, 1263 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kgeo_eco: 31 passed; not applicable: rebuilt, levels, faults

Both release runs compared their figures with the rows of
``runs/signoff.csv`` and found them unchanged.

==========================  ===================  ===================
figure                      frozen design        ECO
==========================  ===================  ===================
setup slack, ss             +0.759 ns            +0.380 ns
hold slack, worst corner    +0.124 ns            +0.133 ns
shift mode setup, ss        +9.878 ns            +9.733 ns
power                       81.6 mW              82.8 mW
IR drop, worst rail         0.30% (5.36 mV)      0.30% (5.40 mV)
synthesized cells           43,285               43,395
placed cells                59,709               63,404
routed utilization          45.06%               46.75%
clk_core skew (sign-off)    0.38 ns              0.42 ns
port skew                   0.20 ns              0.23 ns
DRC, LVS                    clean                clean
bench                       20 cycles, 100       20 cycles, 100
                            cycles, 92.5 m       cycles, 92.5 m
==========================  ===================  ===================

The views check passed on both layouts, with the Liberty models within 6.5
ps (frozen) and 6.9 ps (ECO) of flat timing at ss and 2.1 ps and 2.0 ps at ff,
and its three bad inputs failed as they should. The project's clock report
gave clk_core a skew of 0.35 ns at ss on the frozen layout (insertion 3.46 to
3.81 ns). It was not part of the ECO's checks in this build. Added to them
afterwards (``make clock-report-eco``) and run on the same ECO layout in the
working tree, it gives 0.39 ns at ss (insertion 3.58 to 3.97 ns), and a
clock-pin slew of at most 86 ps at tt.

Memory timing, memory power, the block's power and the drop rest on the
memories' typical-only views and on 6 mW for each memory, so they are
estimates in both configurations. Metal fill and density were not run.

Corrections
-----------

These were read from the same release runs' logs afterwards, and change no
figure.

The rtl check passed in both configurations, but it is not a full proof.
It proves all but 904 (frozen design) and 914 (ECO) of its 25,131 compare
points, and those rest on 64 random runs of 20,000 cycles instead. Its note,
as printed for the frozen design::

   note: not a full proof: 904 of 25131 compare points rest on 20000 random cycles (u_attitude.check_copy, u_attitude.check_row_odd[0], u_attitude.u_interpolate.first_product[10] and 901 more)

and for the ECO::

   note: not a full proof: 914 of 25131 compare points rest on 20000 random cycles (u_attitude.check_copy, u_attitude.check_read_even, u_attitude.u_compose.accumulator[32] and 911 more)

Both equivalence checks, equiv and rtl, compare with ``scan_en`` low and
leave the eight scan outputs out (``note: compared only with scan_en = 0``,
``note: outputs not compared: scan_out[0] ...``). The scan paths are
exercised only by the project's own scan shift check.

Of the power figures, 48 mW in each is the 6 mW per memory that the
specification's power target adds to every macro whatever its activity. The
rest is 33.6 mW (frozen design) and 34.8 mW (ECO) from Liberty, of which the
memories' own views give 13.7 mW. Glitch power is not counted, since the
activity comes from a run without cell delays (``note: activity comes from a
run without cell delays, so glitch power is left out``).
