Placement 02: outer bands and the first pass of the full RTL
===========================================================

These runs placed the first synthesis of the complete RTL with two lanes
(42,745 cells, 8,194 registers). Timing is setup at ss_100C_1v60 with 5% OCV
and placement parasitics, in the functional mode, with ideal clocks. Overflow
is the total of a trial global route on met1 to met4, and area is the
standard-cell area with taps.

Outer bands
-----------

Each macro row sits flush with its outer band, so the north band is about
86 um deep and the south gap 15 to 20 um everywhere, and the street is wider
in front of the shorter memories (195 um at the height maps, 292 um at the
knot banks). Left to itself, global placement fills both outer bands with
core logic, whose wires must then cross a row of memories through the
channels. Partial blockages cap the cell density that global placement may
use in them. They are removed before legalization, which would otherwise
take them for hard blockages over the taps.

We compared four settings (north band and south gap, in percent):

==========================  =======  =======  =====  ===========  ===========  ========
run                         WNS ns   GRT WNS  hold   bins > 65 %  die > 100 %  crossing
==========================  =======  =======  =====  ===========  ===========  ========
place_02a_bands_open        +0.697   -0.231   0.169  69 of 484    3.5 %        45
place_02b_bands_40_20       +0.681   +0.052   0.259  193 of 484   6.7 %        24
place_02c_bands_60_30       +0.705   +0.130   0.253  71 of 484    4.5 %        28
place_02d_bands_70_40       +0.746   -0.353   0.185  49 of 484    4.6 %        29
==========================  =======  =======  =====  ===========  ===========  ========

The columns are as in placement 01, with the bins of 50 um whose cell density
is above 65%. All four route globally without overflow, and TNS is 0 in each.
The caps halve the nets between the north band and the street. At 40% they
push too much into the street, which then holds 193 bins above the 65% that
the floorplan allows a region. We took 60% and 30%, which had the best slack
on global-route parasitics. The slack differences are small against what any
change of the netlist moves, so the choice rests on the crossing nets and the
density.

First pass
----------

With 60% and 30% the worst paths are in the CORDIC stages, the lane
multiplier and the attitude interpolation, all with at least 0.7 ns to
spare::

   0.705  u_cordic.g_first[1].g_rotate.u_stage.g_y.y_kept[24] -> u_cordic.g_first[2]...y_kept[22]
   0.751  u_dispatch.g_lane[0].u_lane.step[17] -> u_dispatch.g_lane[0].u_lane.product_q[32]
   0.753  u_attitude.event_tag[2] -> u_attitude.u_interpolate.second_product[29]

The chains hold 86 clk_reg flops and 7 x 1,158 or 1,159 clk_core flops. The
tightest spot of the trial route is the channel at the control pins of
u_knot_ee, where demand reaches 126% of capacity, and the route ends without
overflow. The early sign-off run passes lock, taps, exceptions, constraints
and the SDC. The equivalence proof ran on the next synthesis, after small RTL
changes, and found that placed netlist, scan chains and repairs included,
equal to its RTL.

The floorplan check passes on every item but one. Utilization is 48.89% of
the core left by the memories, against 45 +/- 2%. The placed cells and taps
take 545,401 um2, so a 2:1 core at 45% would be about 2,429 x 1,215 um. That
is before the clock tree and hold repair, which will add more, so the
outline should be set from the routed area at RTL freeze. The street also
holds 71 bins of 50 um above 65% (86.7% at most), while the north band stays
near 40%.

The picture (``place_02_outer_bands.png``) is of place_02c. Not checked
here: clock tree, hold with propagated clocks, detailed routing, DRC and IR
drop.
