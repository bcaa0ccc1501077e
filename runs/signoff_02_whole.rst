Sign-off 02: whole run of the frozen design
===========================================

The first whole sign-off of the frozen design ran on the routed layout of
route 04c, built from a clean tree at commit 34c7b98 with ``make gds``.
``signoff run signoff/kgeo.toml --record`` took 13 minutes and wrote the
main figures to ``runs/signoff.csv``. It ended in SIGNOFF PASS: every
check passed or had nothing to judge.

Excerpts
--------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  bench        14 of 14 items passed, 29 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  placement    4 of 4 items passed, 69 s
   PASS  crossings    5 of 5 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  macros       15 of 15 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  corners      12 of 12 items passed, 118 s
   PASS  slack        42 of 42 items passed, 123 s
   PASS  gatesim      20 of 20 items passed, 153 s
   PASS  mutants      2 of 2 items passed, 176 s
   PASS  constrained  19 of 19 items passed, 190 s
   PASS  clocks       16 of 16 items passed, 191 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  sdc          23 of 23 items passed, 194 s
   PASS  power        4 of 4 items passed, 194 s
   PASS  ir           2 of 2 items passed, 233 s
   PASS  routing      6 of 6 items passed, 236 s
   PASS  lvs          12 of 12 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 476 s
   PASS  drc          3 of 3 items passed, 782 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_event=20 bench_latency_cycles=100 bench_position_error_m=92.5 synth_cells=43285 die_area_um2=3.1422e+06 core_area_um2=3.0628e+06 cell_area_um2=5.763e+05 wire_length_um=2.5792e+06 power_mw=81.616 period_ns=12.5 setup_slack_ns=0.75908 hold_slack_ns=0.12375 timed_endpoints=34916 exceptions=11 excepted_endpoints=338 max_delays_ns=12.5
   SIGNOFF PASS kgeo: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against sign-off 01
-------------------

==================  =========================  =========================
figure              sign-off 01 (route 03)     sign-off 02 (route 04c)
==================  =========================  =========================
die                 2,410.40 x 1,215.84 um     2,495.04 x 1,259.36 um
setup slack         +0.547 ns                  +0.759 ns
hold slack          +0.103 ns                  +0.124 ns
clock skew          0.62 ns                    0.38 ns
electrical          3 pins over                pass
npc.2 markers       11                         0
IR drop             0.30% (5.3 mV)             0.30% (5.4 mV)
power               82.3 mW                    81.6 mW
==================  =========================  =========================

The channel cap and the wider channels of the freeze outline cleared the
detoured nets, and the and2_0 spacing cleared the implant markers. The
project's own checks passed on the same layout: the four-state check on the
RTL, the synthesized and the routed netlist, the scan shift through all eight
chains of the routed netlist, the memory-driver check, the floorplan check of
the routed design (utilization 45.06%) and the clock report (clk_core skew
0.35 ns at the slow corner, insertion 3.46 to 3.81 ns).

Not checked
-----------

The memories have typical-only timing views, so every path through them and
their share of power and drop are estimates. No metal fill was added, and the
density rules were not run. The placed design in CI reads 41.4% utilization,
which stays listed in ``signoff/pending``.
