Sign-off 06: release 1.2, the memory deselect
=============================================

A clean checkout of commit 5a6ca17, beside the locked limits, with ``build``
a link to an empty folder, ran ``make signoff``: synthesis, the frozen
layout to GDS, the kit update, the ECO to GDS, the memory clock ECO of
release 1.1 and the memory deselect ECO of release 1.2 to GDS, the sign-off
command on the four configurations, and the project's own checks on all
four layouts. It took 92 minutes (5,527 s) and ended ``10 passed, 0
failed``. ``signoff run signoff/kgeo_deselect.toml --release`` followed on
the same layouts. The layout picture is that of the record run of the same
layout (``deselect_01``), whose DEF the clean build reproduced: every
sign-off figure of the four configurations equalled its row of
``runs/signoff.csv`` and the record check of each run passed.

.. image:: deselect_01_registers_on_compact_leaves.png
   :width: 600
   :alt: routed release 1.2 layout, the same floorplan as release 1.1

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
   == signoff-deselect-run
   SIGNOFF PASS kgeo_deselect: 32 passed; not applicable: rebuilt, levels
   == signoff-deselect-checks
   10 passed, 0 failed

``signoff run signoff/kgeo_deselect.toml --release`` (19 minutes)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        14 of 14 items passed, 52 s
   PASS  structure    6 of 6 items passed, 57 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  crossings    5 of 5 items passed, 136 s
   PASS  placement    4 of 4 items passed, 149 s
   PASS  macros       15 of 15 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 179 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  slack        39 of 39 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  corners      17 of 17 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 207 s
   PASS  gatesim      20 of 20 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 308 s
   PASS  exceptions   3 of 3 items passed, 308 s
   PASS  constrained  19 of 19 items passed, 309 s
   PASS  sdc          23 of 23 items passed, 310 s
   PASS  frozen       9 of 9 items passed, 313 s
   PASS  power        4 of 4 items passed, 353 s
   PASS  ir           2 of 2 items passed, 432 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  rtl          7 of 7 items passed, 688 s
   PASS  lvs          12 of 12 items passed, 748 s
   PASS  drc          3 of 3 items passed, 1136 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 5 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kgeo_deselect: 32 passed; not applicable: rebuilt, levels

==========================  ===============  ===============  ===============  ===============
figure                      frozen design    ECO              release 1.1      release 1.2
==========================  ===============  ===============  ===============  ===============
setup slack, ss             +0.759 ns        +0.380 ns        +0.378 ns        +0.378 ns
hold slack, worst corner    +0.124 ns        +0.133 ns        +0.127 ns        +0.124 ns
power                       81.6 mW          82.8 mW          69.9 mW          70.4 mW
memories from Liberty       13.7 mW          13.7 mW          0.84 mW          1.27 mW
synthesized cells           43,285           43,395           43,419           43,427
routed utilization          45.06%           46.75%           46.80%           46.83%
rtl check, compare points   904 of 25,131    914 of 25,131    927 of 25,139    921 of 25,163
left to random runs
DRC, LVS                    clean            clean            clean            clean
bench                       20 cycles, 100   20 cycles, 100   20 cycles, 100   20 cycles, 100
                            cycles, 92.5 m   cycles, 92.5 m   cycles, 92.5 m   cycles, 92.5 m
==========================  ===============  ===============  ===============  ===============

Of every power figure, 48 mW is the 6 mW per memory that the power target
adds, and glitch power is not counted. The rtl check's note, as printed for
release 1.2, reads ``not a full proof: 921 of 25163 compare points rest on
20000 random cycles``. Among the project's own checks on the 1.2 layout:

* the unit testbench of the memory deselect passed with seeds 1 to 5, and
  sign-off's six planted faults were each caught;
* ``make scan-tables`` passed on the routed 1.2 netlist (4,096 words
  unchanged, every memory deselected at the entry, after the exit and after
  the readback), and failed on the ECO's and the 1.1 layouts as it should;
* the equivalence checker proved the routed 1.2 netlist equal to the 1.2
  RTL and found the 1.1 layout not equal to it;
* the floorplan check (chains of 1,159 and 1,160), the scan shift check on
  the new chains, the four-state check, the withdrawn-cell check, the
  memory-driver check with ``--deselect`` and its bad netlist, the clock
  report and memory timing all passed.

``make handoff check-views check-views-selftest`` (4 minutes) then wrote and read back
the views of all four layouts. The release 1.2 models were within 6.7 ps of
flat timing at ss and 2.0 ps at ff.

Memory timing, memory power, the block's power and the drop rest on the
memories' typical-only views and on 6 mW for each memory, so they are
estimates in every configuration. Metal fill and density were not run. No
transistor-level view of a memory was simulated, in this release or any
other.
