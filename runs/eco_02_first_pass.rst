ECO 02: first pass, every withdrawn AOI and OAI at drive 2
==========================================================

The first pass of the ECO stages (``make eco``) took each drive-1 AOI and OAI
cell to the drive-2 cell of the same name and split the ten XOR3 and XNOR3
cells into two-input cells. Figures are the layout tool's own timing in
functional mode on wires extracted with the updated rules, and then a whole
``signoff run signoff/kgeo_eco.toml``.

Swap stage
----------

The 4,970 swapped cells are 1.8 to 2.8 um wider than before. With every
other cell locked, the legalizer moved them 0.4 um on average, but 48 found
no room nearer than 12 rows away (61.6 um at most)::

   [WARNING DPL-9537] On the routed layout 48 cell(s) moved over 12 rows,
   u_dispatch.g_lane\[0\].u_lane._04579_ by 61.6 um

The nets of every changed cell, 15,380 of them, were routed again with no
router violation. Setup then missed by 0.953 ns, and 64 pins broke the slew
or load limit. The worst path ran through the rotation's coefficient
multiplier, where an ``a21oi_1`` that the swap did not touch drove two
drive-2 cells on a longer wire (0.025 pF, 0.85 ns of slew against 0.17 ns
before)::

   remap27461/Y (sky130_fd_sc_hd__a21oi_1)   0.025 pF  0.850  0.766
   u_rotation._09094_/Y (o21ai_1)            0.025 pF  0.473  0.681
   -0.953 slack (VIOLATED)

The other slew misses were outputs of the split XNOR3 cells (the second
cell, an ``xnor2_1``, is weaker than the ``xnor3_1`` that it replaces) and
drivers of the larger drive-2 inputs. The cause is the load, not the wires,
so the repair stage sizes and buffers on the extracted layout.

Repair and finish stages
------------------------

Repair found 56 slew violations and 122 failing endpoints, resized 265 cells,
added 37 buffers and 16 hold buffers, and routed 879 nets again. Two
buffers that it had placed on estimated wires then drove more than the
limits once routed (load_slew40505: 0.22 pF, 1.70 ns), so the finish stage
repairs once more on the routed wires before the antenna check and fill.

==================  ==========  ==========  ==========
figure              swap        repair      finish
==================  ==========  ==========  ==========
setup WNS, ss       -0.953 ns   +0.028 ns   +0.060 ns
setup TNS, ss       -16.938 ns  0           0
hold WNS, ff        +0.141 ns   +0.141 ns   +0.142 ns
slew or load pins   64          3           0
router violations   0           0           0
antenna violations  —           0           0
==================  ==========  ==========  ==========

Whole sign-off
--------------

The whole run passed 27 checks. Setup at ss was +0.317 ns (against +0.759 ns
for the frozen layout), hold at ff +0.134 ns, IR drop 0.30% (5.4 mV), power
83.3 mW, and DRC, LVS, frozen, rtl and the electrical limits passed. It
failed where the configuration named the frozen synthesized netlist::

   FAIL  size    fail mapped: 22 cell types with no Liberty and no [[macro]] entry:
                 sky130_fd_sc_hd__a2111oi_1, sky130_fd_sc_hd__a211oi_1 ...
   ERROR equiv   error run: these cells are in no Liberty file and no [[macro]]
   ERROR gatesim error synth/build: the synth netlist's u_attitude._1846_ is a
                 sky130_fd_sc_hd__o22ai_1, which is in no library
   ERROR record  runs/signoff.csv has no row for kgeo_eco

The synthesized netlist now gets the same replacements as the layout
(``eco/synth_netlist.tcl``), and the equivalence tool proves it equal to the
frozen one. The record row comes with the next whole run.

Area
----

The floorplan check on the ECO's routed layout failed its utilization
bound::

   FAIL utilization.routed: 47.29% (626,319 of 1,324,339 um2 left by the
   memories), routed bounds 43.0 to 47.0%

The drive-2 cells alone add 28,386 um2, 2.1 points, to the frozen 45.06%.
Two ways to take it back were tried in a scratch session on this layout and
not kept. Power recovery in the repair command changed nothing. Downsizing
every cell with 1.5 ns of setup slack (3,339 cells) saved 5,500 um2, but the
slew repair that followed took most of it back (1,577 resized, 604 buffers)
and setup missed by 2.1 ns. With the slew checked for each cell before it
was kept, 1,411 cells saved 2,400 um2, too little alone. ECO 03 takes the
area back in the swap itself.

Paths that start or end at a memory are timed with its typical-only view and
its derates, so their slacks, like the memories' power, are estimates.
