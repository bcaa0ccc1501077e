Route 04: channels and the outline at RTL freeze
================================================

These runs take the netlist of the RTL freeze (43,293 cells and 8,195
registers from synthesis) through the whole flow. route_04a keeps the old
outline and caps the channels, route_04b moves the outline to the one fixed
from the routed area, and route_04c adds the implant spacing of and2_0.
Figures are as in route 01, and sign-off figures come from ``signoff run
--only electrical,slack,clocks``. route_03b, the reference, was routed from
the placement of commit 292a8c8.

Detours out of the channels
---------------------------

Sign-off of route_03b failed the slew and load limits on two nets::

   fail slew/func/ss_100C_1v60: 3 pins over; worst antbuf38704/A 2.705 ns (at most 0.75), load_slew38530/X 2.564 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew38530/X 335.9 fF (at most 198.7)

load_slew38530 sits in the street at (807, 710), just below the mouth of the
channel between u_att_even and u_knot_ee, and antbuf38704 sits 109 um above
it inside the channel. Their net ran east along the street to the next
channel, up that channel to the north band, back west along the band and
down the first channel again, 1,997 um of wire. The router took that way
because the lower part of the channel had no vertical track left. The
channel held 834 cells, 38% of its area and 55% of its rows, and nearly all
of them were street logic that global placement had spread there: the
attitude store, the line of sight, the rotation, the dispatcher and some
event buffer entries. Each of them talks to the street, so its wires fill
the channel's own met2 and met4 tracks from the mouth upward. Across a line
59 um above the mouth we counted 98 nets on met2 and 60 on met4, where the
global router counts 115 and 57 tracks. The detailed router had packed the
met4 wires at 0.615 um, their minimum pitch. Not one net of the north pins
crossed that line, so the traffic that filled the channel was the channel's
own.

The floorplan now puts a partial blockage over the middle of every channel,
between the soft blockages at its mouths, which holds global placement to
25% there. Like those of the outer bands, the blockages are removed before
legalization. In route_04a the channels held 9 to 12% of their area in cells
after placement, and sign-off passed slew and load. The street took that
logic, and 227 of the core's 484 bins of 50 um came above the plan's 65%,
against 64 before.

Port buffers
------------

route_04a failed one other electrical item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The new netlist comes with a buffer from synthesis as the only load of seven
inputs (rst_core_n, rst_reg_n and five att_data bits). buffer_ports leaves
such a port alone, and setup repair at placement then removed the buffer on
rst_core_n, so the port drove the reset synchronizer's multiplexers
directly. The place stage now removes these buffers before buffer_ports. In a
trial session every one of the seven ports then kept its own port buffer
through setup repair, and route_04b and route_04c passed the item.

Outline
-------

route_04a routed 595,845 um2 of cells and taps, 53.4% of the core that the
memories leave. Taps grow with the rows (16,735 um2 on 1,115,563 um2 free),
so 45% needs about 1,331,000 um2 beside the memories' 1,738,474 um2, a core
of 3.07 mm2. A 2:1 core of 2,474.8 x 1,237.6 um is the nearest on the site
and row grid. The die then is 2,495.04 x 1,259.36 um, 3,142,154 um2.

The floorplan script shares the extra width among the four channels and the
extra height goes to the street, so the regions of the plan all remain:

=====================  ===============  ================
region                 route_03b (um)   route_04b (um)
=====================  ===============  ================
west strip             80.0             80.0
channels               52.9 to 53.4     74.1 to 74.5
north band             86.4             81.6
street                 195.2 to 292.5   243.5 to 340.8
south gap              15.0 to 20.2     15.0 to 20.2
=====================  ===============  ================

route_04b routed 593,966 um2, 44.85% of the free core, with no detour left:
no signal net is longer than three times its pins' half perimeter plus
300 um. It passed electrical, slack and clocks, and the routing, placement,
antenna, macro and grid checks.

Implant spacing
---------------

A DRC run of route_04b (``--only drc``) found 15 markers of one rule::

   fail rule/npc.2: 15 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1964.74, 496.53) in kgeo, (2201.64, 651.31) in kgeo, (334.50, 613.10) in kgeo and 12 more

Every marker lies on the west edge of an and2_0, with another cell abutting
it there (buf_1, clkbuf_1, o21ai_0, o21ai_1 or a21boi_0). The 11 markers of
route_03b are the same kind, apart from one at the die's corner. The tie
cells, whose padding was meant to cure this, are not involved. Of the 169
and2_0 cells, 93 had a neighbour abutting on the west. Every stage that
legalizes now keeps one site free west of and2_0, and in route_04c none has
a neighbour there. DRC of route_04c passed, with no marker.

Sign-off of route_04c said::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=12.5 setup_slack_ns=0.75908 hold_slack_ns=0.12375

and ``--only routing,placement,antenna,macros,grid`` passed every item, with
no router violation and 2,579,182 um of signal wire. The channel between
u_att_even and u_knot_ee holds 10% of its area in cells, and the line 60 um
above its mouth is crossed by 53 nets on met2 and 43 on met4, against 161
and 80 tracks. No detour is left.

The floorplan check passes on every item but utilization. It reads the
placed design, which holds 548,560 um2, 41.42% of the free core. The clock
trees, hold buffers and repairs after placement add 48,141 um2 (9%), so the
placed and routed figures cannot both lie within 45 +/- 2%. The outline
follows the routed figure, and the check's item stays on the pending list
with the placed one.

=========================  ==========  ==========  ==========  ==========
figure                     route_03b   route_04a   route_04b   route_04c
=========================  ==========  ==========  ==========  ==========
core (um)                  2,390.2 x   2,390.2 x   2,474.8 x   2,474.8 x
                           1,194.1     1,194.1     1,237.6     1,237.6
cells in channels          35-38%      9-12%       7-15%       7-15%
bins > 65%, placed         64 of 484   227 of 484  39 of 597   38 of 597
setup WNS, global route    +0.480      +0.706      +0.503      +0.620
setup WNS, final (ns)      +0.235      +0.442      +0.339      +0.437
hold WNS, fast (ns)        +0.108      +0.100      +0.138      +0.140
sign-off setup (ns)        +0.547      +0.750      +0.633      +0.759
sign-off hold (ns)         +0.103      +0.104      +0.132      +0.124
slew and load violations   3 and 1     0           0           0
port_buffers               pass        rst_core_n  pass        pass
npc.2 markers              11                      15          0
cells and taps (um2)       598,167     595,845     593,966     596,701
utilization, routed        53.6%       53.4%       44.85%      45.06%
utilization, placed        48.5%       48.7%       41.42%      41.42%
=========================  ==========  ==========  ==========  ==========

Cells in channels are given as a share of each channel's area between the
memories, read from the placed design for route_04a and from the routed one
otherwise. Overflow and router violations were 0 in every run, and a blank
is a figure that was not taken.

With the supply points moved to the new strap ends, route_04c drew 81.6 mW
on the workload and dropped 5.4 mV (0.30%) against the 3% limit, and LVS
passed with the memories as the kit's black boxes. Its placed and routed
netlists were both proved equal to the RTL. clk_core reaches its 8,109
registers in 3.46 to 3.81 ns at the slow corner (0.35 ns of skew), with at
most 82 ps of clock-pin slew at the typical corner.

The picture (``route_04_channels_and_outline.png``) is of route_04c. Not
checked here: the crossing, structure and function groups of sign-off.
