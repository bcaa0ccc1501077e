ECO 03: split cells with slack to spare, for area
=================================================

ECO 02 closed timing but left the routed layout at 47.29% utilization, over
the 47% bound of the specification's Floorplan section, because every
withdrawn AOI and OAI cell doubled in width. The outline is frozen, so the
area has to come out of the replacement itself.

Six of the withdrawn functions can be built from two smaller cells of the
updated kit, with one group of inputs behind a NAND2, NOR2, AOI21 or OAI21
ahead of a smaller AOI or OAI (``a21boi_1``, ``o21bai_1``, ``a21oi_1``,
``o21ai_1``):

=========  ====================  =============  =========  ===========
cell       split into            width, split   drive 2    frozen count
=========  ====================  =============  =========  ===========
a22oi_1    nand2_1 + a21boi_1    4.14 um        4.60 um    2,063
o22ai_1    nor2_1 + o21bai_1     4.14 um        4.60 um    1,521
a221oi_1   a21oi_1 + a21boi_1    4.60 um        5.52 um    420
o221ai_1   o21ai_1 + o21bai_1    4.60 um        5.52 um    270
o2bb2ai_1  nand2_1 + o21ai_1     3.22 um        5.52 um    199
a2bb2oi_1  nor2_1 + a21oi_1      3.22 um        5.52 um    88
=========  ====================  =============  =========  ===========

The inputs behind the new gate see one more stage, up to about 0.5 ns at ss
with the inverted input of ``a21boi`` and ``o21bai``. The frozen layout,
timed with the updated extraction (ECO 01), now also gives the setup slack
at every input of these cells. The swap stage splits a cell where the group
that goes behind the gate had at least 0.8 ns, and takes for an AOI22 or
OAI22 the pair with more slack. The other cells go to drive 2 as before.
3,637 cells were split, 1,333 went to drive 2, and the ten XOR3 and XNOR3 cells were split as before.

============================  ==========  ==========
figure                        ECO 02      ECO 03
============================  ==========  ==========
setup WNS at swap, ss         -0.953 ns   -0.261 ns
slew or load pins at swap     64          24
setup WNS after finish, ss    +0.060 ns   +0.100 ns
hold WNS after finish, ff     +0.142 ns   +0.139 ns
cells changed by repair       359         112
routed utilization            47.29%      46.75%
router, antenna violations    0, 0        0, 0
============================  ==========  ==========

Timing came out better than with drive-2 cells everywhere. A drive-2 cell
has twice the input capacitance, and the split cells present drive-1 inputs
to the nets that were slow at the swap. Worst setup slack by unit at ss,
against the frozen layout on the updated extraction (``scripts/slack_by_unit.py``):

==============  ===============  =========  ========
unit            frozen, updated  ECO 03     change
==============  ===============  =========  ========
lane 0          0.259            0.138      -0.121
lane 1          0.250            0.108      -0.142
CORDIC pair     0.160            0.100      -0.060
rotation        0.252            0.102      -0.150
line of sight   0.177            0.137      -0.040
attitude store  0.332            0.148      -0.184
result buffer   0.348            0.228      -0.120
register port   1.557            1.071      -0.486
==============  ===============  =========  ========

The lanes and the rotation stay the tightest units, as ECO 01 expected. The
own checks pass on the ECO (``make signoff-eco-checks``): no withdrawn cell
in the layout, its netlist or the ECO's synthesized netlist, the layout
netlist proved equal to the frozen one register by register, the floorplan
targets at 46.75%, four-state reset, scan shift through the eight frozen
chains, and memory drivers. The sign-off command's frozen, size, equiv,
gatesim, slack and electrical checks passed on this layout in a run of
their own.

Paths that start or end at a memory are timed with its typical-only view and
its derates, so their slacks, like the memories' power, are estimates.
