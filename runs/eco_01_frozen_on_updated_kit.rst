ECO 01: the frozen layout on the updated kit, before any fix
============================================================

This record says where the ECO has to work. It takes the frozen routed
layout of commit 34c7b98, as ``make`` rebuilds it, counts its withdrawn cells
and times it with the wires extracted by the updated rules (``make
eco-assess``, ``eco/assess.tcl``). The cells keep the kit's own Liberty here,
since the updated one no longer has the withdrawn cells, so the timing shows
the cost of the 15% of wire capacitance alone. Timing is the layout tool's
own, in functional mode at ss with maximum RC and at ff with minimum RC. At
34c7b98 it read 0.32 ns worse in setup than the sign-off command (0.437
against 0.759 ns), which times the same layout with its own extraction.

Withdrawn cells
---------------

The routed netlist holds 4,980 instances of 21 withdrawn cells
(``scripts/check_withdrawn.py --by-unit``). 527 of them are renamed by the
layout's remapping and were given to the unit of their neighbours. Nearly all
are drive-1 AOI and OAI cells. There is no four-input multiplexer, and only
ten three-input XOR and XNOR cells are left after the layout's remapping (110
in the synthesized netlist).

==============  ========  ========  ========  ========  =========  =====
unit            a22oi_1   o22ai_1   a221oi_1  o221ai_1  the rest   total
==============  ========  ========  ========  ========  =========  =====
attitude store  403       157       181       101       85         927
CORDIC pair     282       483       21        20        280        1,086
lane 0          224       268       17        18        95         622
lane 1          260       227       15        23        91         616
line of sight   273       159       41        59        40         572
rotation        435       210       1         49        67         762
result buffer   101       11        92        0         22         226
register port   80        2         52        0         23         157
other           5         4         0         0         3          12
total           2,063     1,521     420       270       706        4,980
==============  ========  ========  ========  ========  =========  =====

Timing with the updated extraction
----------------------------------

=====================  ==========  ==========
figure                 kit rules   updated
=====================  ==========  ==========
setup WNS, ss          +0.437 ns   +0.160 ns
setup TNS, ss          0           0
hold WNS, ss           +0.362 ns   +0.353 ns
hold WNS, ff           +0.123 ns   +0.137 ns
setup WNS, ff          +4.356 ns   +4.277 ns
=====================  ==========  ==========

Worst setup slack by unit at ss (``scripts/slack_by_unit.py``):

==============  =========  =========  ========
unit            kit rules  updated    change
==============  =========  =========  ========
lane 0          0.576      0.259      -0.317
lane 1          0.633      0.250      -0.383
CORDIC pair     0.437      0.160      -0.277
rotation        0.583      0.252      -0.331
line of sight   0.475      0.177      -0.298
attitude store  0.646      0.332      -0.314
result buffer   0.663      0.348      -0.315
register port   2.188      1.557      -0.631
==============  =========  =========  ========

The worst paths after the update are the CORDIC stages' adders and the line
of sight's product::

   0.160 u_cordic.g_second[2]...y_kept[1] -> u_cordic.g_second[3]...x_kept[26]
   0.173 u_cordic.g_first[0]...x_kept[0]  -> u_cordic.g_first[1]...y_kept[24]
   0.177 u_line_of_sight.stage[3]         -> u_line_of_sight.prod_hi_q[35]

The lane loop loses the most of the datapath units (0.38 ns in lane 1),
because its multiply-accumulate runs across the street on long met3 and met4
wires. Hold improves a little at ff, where the extra capacitance slows the
short paths.

What the ECO must do
--------------------

Every withdrawn cell must go, about 1,240 of them in the two lanes, and the
replacement must not spend the 0.16 to 0.26 ns that the lanes, the CORDIC
pair and the line of sight have left. A drive-2 AOI or OAI cell has about
twice the input capacitance of the drive-1 cell, so the nets into the lane's
and the CORDIC's partial-product logic get slower, and each such cell is 1.8
to 2.8 um wider, which moves it in the legalizer. The capacitance cost alone
is within the margin, so the ECO can keep the frozen netlist's structure and
repair what the swaps break. Hold keeps its margin. Nothing was checked here
beyond timing and the cell count.

Paths that start or end at a memory are timed with its typical-only view and
its derates, so their slacks, like the memories' power, are estimates.
