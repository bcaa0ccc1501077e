Route 02: slew aim of the clock trees
=====================================

The clock-pin slew limit of 150 ps applies at the typical corner, while the
tree is built at the slow one. Left to the libraries' pace, the leaves aimed
at 163 ps at the slow corner and reached 151 ps at the typical corner once
routed (route 01). These runs set a tighter aim and compare the trees that
came out, each carried through routing and the repair on extracted wires,
from the same placed database. Latency and skew are those of the project's
clock report on the extracted design, at the slow corner, over the 8,109
registers of clk_core.

=========================  ========  ========  ==============  ==========  =========  =========
run                        aim (ps)  cells     mean latency    skew (ns)   slew, tt   setup WNS
=========================  ========  ========  ==============  ==========  =========  =========
route_02a_aim_120          120       1,480     5.56 ns         0.568       89 ps      +0.214
route_02b_aim_140          140       1,624     3.82 ns         0.379       102 ps     -0.373
route_02c_clock_path_140   108       2,853     3.89 ns         0.398       78 ps      +0.235
=========================  ========  ========  ==============  ==========  =========  =========

Cells are the buffers and inverters that the tree builder added to clk_core.

The first two runs bounded the skew at 250 ps as well, with options that
only our router has. At 120 ps the tree kept to a single family of clock
buffers, two levels deeper, and came out 1.7 ns later. That costs setup on
every path through the 5% derate of the part of the tree that launch and
capture do not share. The miss of route_02b was on the lane's multiplier
(u_dispatch.g_lane[0].u_lane.step[19] to product_q[42]), and went once the
repair on extracted wires was in place (route 03).

The flow now sets the aim with the standard constraint,
``set_max_transition 0.14 -clock_path``, around the tree's construction, and
sets no bound on skew, which keeps the script to the commands that every
OpenROAD takes. The router then aims the leaves at 108 ps and builds the
tree from plain buffers and pairs of inverters. Its skew is 0.40 ns at the slow
corner, 0.21 ns at the typical and 0.13 ns at the fast one, and sign-off's
clock check (the tree, clock slew and the registers on port paths against
the mean arrival) passes on all 16 items.

The tree itself:

=====================  =============  ===========
                       clk_core       clk_reg
=====================  =============  ===========
registers              8,109          86
memory clock pins      8              0
cells from the port    23 to 26       9 to 11
latency, slow          3.66-4.06 ns   2.00-2.06 ns
latency, fast          1.39-1.52 ns   0.73-0.75 ns
=====================  =============  ===========

The sign-off run on route_02a (``--only slack,electrical``) passed the
electrical check and every functional slack item, setup and hold at all
three corners, with 110 ps of hold left. It failed output setup in the shift
mode, 14.0 ns short on the path from rst_core_n to ev_ready and att_ready::

   fail output_setup/shift/ss_100C_1v60: -14.036 ns (at least 0), rst_core_n to ev_ready

In the shift mode the reset reaches the ready outputs through the scan
bypass of the reset synchronizer. The reset's bound of one core period
(12.5 ns) then meets the shift mode's output budget of 20 ns, which leaves
-7.5 ns for the path. This is a matter for the shift constraints, not the
layout, and stays open here.
