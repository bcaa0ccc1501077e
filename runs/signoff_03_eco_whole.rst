Sign-off 03: whole run of the ECO onto the updated kit
======================================================

``signoff run signoff/kgeo_eco.toml --record`` on the ECO's layout of commit
e47ae82 (the split of ECO 03) took 16 minutes and ended in SIGNOFF PASS, with
30 checks passed and rebuilt, levels, faults and record not applicable. It
wrote the configuration's first row of figures to ``runs/signoff.csv``. The
corners took the updated kit's Liberty and extraction rules, and the platform
the updated technology and cell LEFs.

.. image:: signoff_03_eco_whole.png
   :width: 600
   :alt: routed ECO layout, unchanged outline, memories and grid

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  bench        14 of 14 items passed, 32 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  crossings    5 of 5 items passed, 95 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  macros       15 of 15 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   19 of 19 items passed, 161 s
   PASS  slack        42 of 42 items passed, 164 s
   PASS  corners      17 of 17 items passed, 181 s
   PASS  mutants      2 of 2 items passed, 209 s
   PASS  gatesim      20 of 20 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 242 s
   PASS  clocks       16 of 16 items passed, 242 s
   PASS  exceptions   3 of 3 items passed, 243 s
   PASS  sdc          23 of 23 items passed, 243 s
   PASS  frozen       9 of 9 items passed, 268 s
   PASS  power        4 of 4 items passed, 274 s
   PASS  ir           2 of 2 items passed, 335 s
   PASS  routing      6 of 6 items passed, 352 s
   PASS  rtl          7 of 7 items passed, 567 s
   PASS  lvs          12 of 12 items passed, 618 s
   PASS  drc          3 of 3 items passed, 948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kgeo_eco: 30 passed; not applicable: rebuilt, levels, faults, recor

========================  ============  ============
figure                    frozen        ECO
========================  ============  ============
setup slack, ss           +0.759 ns     +0.380 ns
hold slack, ff            +0.124 ns     +0.133 ns
power                     81.6 mW       82.8 mW
IR drop, worst rail       0.30%         0.30% (5.4 mV)
cell area (sign-off)      576,301 um2   598,792 um2
placed cells              59,780        63,404
clk_core skew             0.38 ns       0.42 ns
port skew                 0.20 ns       0.23 ns
wire length               2.58 m        2.63 m
DRC, LVS                  clean         clean
========================  ============  ============

The frozen column is sign-off 02 (commit 34c7b98). The frozen check reports
7,338 cells added, 3,647 removed (the split cells), 1,408 resized, 931 moved
and 22,428 nets routed again, and passed outline, pins, pin order, ports,
clock trees, placement and the grid on met5 and via4. The equivalence check
proved the layout equal to the ECO's synthesized netlist, and the rtl check
equal to the RTL. The frozen figures were not run again here.

Memory timing, memory power and the IR drop rest on the memories'
typical-only views and the 6 mW that the requirements take for each, so
they are estimates. Metal fill and density were not run.
