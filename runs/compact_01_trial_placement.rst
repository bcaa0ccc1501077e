Compact 01: trial synthesis and placement of the folded grade
=============================================================

Release 2.1 folds the grade's CORDIC pair into one set of 11 stages that
serves both CORDIC passes (specification, section Speed grade in the
released outline). Before the full layout, the folded RTL was synthesized
at 11.111 ns on the updated kit (``make compact-synth``) and placed in the
released outline with scan flops, clock gates, OCV and uncertainty in
(``make compact-place``, ``make compact-reports`` and ``make
compact-unit-report UNIT_STAGE=4_place``), from commit cb560ee. The 2.0
figures are those of the grade's own synthesis and of record Grade 06.

Synthesis
---------

The locked testbench passed on the folded RTL first (``signoff run
signoff/kgeo_90_compact.toml --only design,bench``: 14 of 14, 20.00 cycles
per event, 101 cycles, 92.5 m).

================  ================  =================  ==========
unit              2.0 (um2)         2.1 (um2)          change
================  ================  =================  ==========
CORDIC pair       111,571           60,522             -51,049
lane 0            43,483            42,646             -837
lane 1            43,126            42,391             -735
rotation          56,175            53,486             -2,689
line of sight     50,328            48,245             -2,083
attitude store    70,817            69,801             -1,016
result buffer     25,819            23,224             -2,595
others            40,306            41,424             +1,118
total             441,625           381,739            -59,886
cells             47,013            37,623
registers         8,552             7,953              -599
================  ================  =================  ==========

The pair came out 51,049 um2 smaller, about 8,000 um2 more than the
specification's estimate, since the latitude CORDIC's share of the pair's
control and angle sums went with its stages. Synthesis also gave the
rotation, the line of sight and the result buffer 2,000 to 2,700 um2 less
each, with the same RTL.

Placement
---------

==============================  ===============  ===============
figure                          2.0 (Grade 05)   2.1
==============================  ===============  ===============
setup at ss, placed             +0.706 ns        +0.674 ns
setup, global-route estimate    -0.280 ns        +0.253 ns
hold                            \-               +0.277 ns
placed cells and taps           573,439 um2      513,576 um2
placed utilization              43.30%           38.78%
routed utilization              48.60%           expected 43.5 to
                                                 44.1%
==============================  ===============  ===============

Placed timing is well inside the 5% of the period (-0.556 ns). The placed
utilization lies below the floorplan check's placed band of 39.4 to 43.4%,
which assumes the 48,000 um2 that the 80 MHz design added after placement.
The grade in the released outline added 70,173 um2 (record Grade 05,
clock tree 37,000 and hold buffers 8,400 um2 of it), which gives a placed
band of 37.7 to 41.7% for 43 to 47% routed. 38.78% lies inside it and
leads to about 583,700 um2 routed, 44.1%. The routed floorplan check
decides.

Folded stages
-------------

Worst paths into the folded pair at ss, placed (ideal clocks, placement
parasitics):

==========================  =======================================  ========
endpoints                   worst path                               slack
==========================  =======================================  ========
stage 0                     ``latitude_select[2]`` through the       +1.021 ns
                            operand mux (a22o_1, 0.456 ns) and two
                            rotations to ``x_kept[26]``
stage 1                     stage 0's ``y_kept[27]`` to              +0.923 ns
                            ``x_kept[16]``
pair, worst                 stage 1 to stage 2 (``x_kept[25]``)      +0.756 ns
side FIFO angles            stage 10's ``history[7]`` through the    +1.236 ns
                            angle sum to ``entry_angle[23]``
``latitude_zl``             ``middle_index[0]`` through the FIFO     +7.152 ns
                            read
result buffer record        stage 10's ``history[7]`` to             +1.322 ns
                            ``record[63]``
==========================  =======================================  ========

The select copy drives 12 loads through one inverter, and the mux and two
rotations of stage 0 leave 1.0 ns. No stage needs an added cycle.

Not run here: clock tree, routing and sign-off (record Compact 02), and the
floorplan check at placement, whose placed band is the 80 MHz design's.
