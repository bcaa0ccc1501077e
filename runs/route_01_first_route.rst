Route 01: first pass from the placed database to GDS
====================================================

These runs took the placed database of placement 02 (67,803 cells with
taps) through the clock trees, global and detailed routing, fill and the GDS
merge, with the stages as they then stood. Timing is at ss_100C_1v60 with 5%
OCV unless a corner is named. Figures at global route use the router's own
estimates, and final figures use wires extracted with the kit's maximum
rules at the slow corner and minimum rules at the fast one. Hold is the
worse of the two corners. Area is the standard-cell area with taps.

Layer adjustments
-----------------

We first held back capacity for pin access, as is usual for sky130 blocks
(0.45, 0.35, 0.15 and 0.15 on met1 to met4). The global route then ended
with 5,523 tracks of overflow, all of it at the mouths of the channels
between the memories, and the repair that followed read the detours as a
setup miss of 1.21 ns::

   met1   183350   93239   50.85%   8 /  0 /  932
   met2   195136  119735   61.36%   0 /  6 / 2748
   met3   189980  107426   56.55%   2 /  0 / 1138
   met4   179031   67274   37.58%   0 /  2 /  705

We then routed the clock-tree database globally with three settings and no
repair, to see what the capacity alone does:

===============================  ============  ==========  ==========
adjustment on met1 to met4       overflow      WNS (ns)    TNS (ns)
===============================  ============  ==========  ==========
0.45, 0.35, 0.15, 0.15           5,523         -1.210      -31.711
0.35, 0.25, 0.10, 0.10           1,587         -1.58       -5.51
0.25, 0.20, 0.10, 0.10           1,075         -0.77       -5.22
none                             0             -0.38       -5.19
===============================  ============  ==========  ==========

The first row includes the repair on global routes. Every share held back
left overflow in the same channels, and the detailed router closed the
unadjusted route with no violation in 80 s, so the route stage holds back
nothing.

Detours through the channels
----------------------------

The final design missed setup by 44 ps and had 28 slew violations at the
slow corner. Each of the violating nets starts in the channel between
u_att_even and u_knot_ee, which is filled with cells from end to end::

   net4373  rebuffer4373/Y (783,923) -> u_line_of_sight._6925_/B (874,648)   2,124 um
   net1402  rebuffer1402/Y (787,896) -> antbuf43819/A (682,686)              2,498 um
   net10291 rebuffer10291/Y (578,1141) -> rebuffer24242/A (809,702)          2,372 um

Each runs about 2 mm for a few hundred microns between its pins, because the
channel's own tracks are taken and the net leaves it at the far end. The
channels hold 46% to 52% of their area in cells, against 58% in the street.
That is for the placement to change. The back end now repairs slew and setup
once more on the extracted wires, which route 03 describes.

The routed clock tree reached 151 ps of slew at the typical corner, against
the limit of 150 ps, which route 02 takes up.

=====================  ===========  ===========
figure                 trial        limit
=====================  ===========  ===========
setup WNS, slow        -0.044 ns    0
hold WNS, fast         +0.095 ns    0
router violations      0            0
antenna violations     0            0
slew violations, slow  28           0
clock slew, typical    151 ps       150 ps
standard-cell area     575,297 um2
=====================  ===========  ===========

Not checked here: DRC and LVS of the GDS, the power grid and IR drop, and the
shift mode.
