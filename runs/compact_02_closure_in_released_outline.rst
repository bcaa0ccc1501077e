Compact 02: closure of release 2.1 in the released outline
==========================================================

The folded grade was taken from synthesis to GDS in the released outline
(``make compact-gds``) three times, each time with a reason read from the
layout before, and the third layout was signed off (``signoff run
signoff/kgeo_90_compact.toml --record``). The final layout is the third one
with a buffer on every output (section Output drivers), built from the
files of commit 68a883f, which commit d60b436 carries unchanged, and every
figure below is from it unless a row says otherwise.

.. image:: compact_02_closure_in_released_outline.png
   :width: 600
   :alt: release 2.1 routed in the released 2,495.04 x 1,259.36 um die, two rows of memories facing the street

How far the pair is shared
--------------------------

=====================================  ===========  ==========  ===============
layout                                 pair,        routed      setup at ss
                                       routed um2   util        (sign-off)
=====================================  ===========  ==========  ===============
all 11 stages shared (commit cb560ee)  74,857       42.94%      +0.439 ns
the same, synthesis kept at medium     \-           42.95%      \-
effort, the build that 2.0 kept
stages 0 to 4 shared (1381583)         100,546      45.31%      +0.431 ns
the same, outputs buffered (68a883f)   100,546      45.31%      +0.434 ns
=====================================  ===========  ==========  ===============

* First layout. The pair came out 58,478 um2 smaller than in record Grade
  06, and the units that the fold does not touch 16,420 um2 smaller
  (synthesis kept its high-effort build, where the 2.0 grade's had kept the
  medium one, and the less crowded layout needed less repair). The floorplan
  check failed on utilization alone: 42.94% (568,713 of 1,324,339 um2),
  753 um2 under 43%. Sign-off slack and electrical passed.
* Second layout. With synthesis held to the medium-effort build, the
  untouched units came out of synthesis within 1 to 2% of 2.0 (9,211 um2
  more in all), but the layout's repair sized them back, and the design
  routed at 42.95% (568,863 um2). So the area is set by the logic, not by
  the synthesis build, and this change was not kept.
* Third layout. The plan shares a unit only as far as the budget needs, so
  the pair now shares stages 0 to 4 and each pass keeps its own stages 5 to
  10 from the partial angle on, as in 2.0 (specification, section Speed
  grade in the released outline). It routed at 45.31%.

The third netlist left the top band of ``clk_core`` flops without a flop
that a reset clears, and the frozen stitching script stopped (``chain 7 has
no flop with a reset to end on``). The script now lets such a band trade
its last flop for the nearest flop of another ``clk_core`` chain that can
end a chain (``u_cordic.latitude_valid[7]`` from chain 6, 606 um away), so
the chains keep 1,174 or 1,175 flops each. The frozen design's and the 2.0
grade's placements rebuilt with the change were byte-identical.

Output drivers
--------------

The views check of the third layout failed at ss on the result link: the
timing model read 17 clock-to-output values up to 10.5 ps later than flat
timing (``res_data[3]`` rise, 5.740 against 5.729 ns), over the check's
10 ps. The finish stage's hold repair had resized 23 output buffers into
delay cells (17 ``dlygate4sd3_1``, 5 ``clkdlybuf4s50_1``, one
``dlygate4sd2_1``), where 2.0 and 1.3 drive every output from a buffer. A
delay cell's delay bends sharply between the model's load points (0.0044
and 0.0130 pF around the top level's 0.012 pF), so the model's linear
reading comes out late. With ``PORT_DRIVERS_BUFFERED`` (release 2.1 only),
``grade90/flow/stage.tcl`` puts a ``buf_1`` between such a delay cell and
its output after each hold repair. The placement came out byte-identical,
the cts and route stages found no such output and the finish stage 23, and
the views check then passed (worst 7.9 ps at ss, 2.2 ps at ff).

Against release 2.0
-------------------

Release 2.0's figures are those of its own-outline layout (records Grade 08
and Grade 09, sign-off rows of ``kgeo_90``). Area by unit is the routed
cells of each layout by ``make grade90-unit-report UNIT_STAGE=7_final`` and
``make compact-unit-report UNIT_STAGE=7_final``.

================  =============  =============  ==========
unit              2.0 (um2)      2.1 (um2)      change
================  =============  =============  ==========
CORDIC pair       129,698        100,546        -29,152
attitude store    91,175         90,915         -260
rotation          75,027         70,420         -4,607
line of sight     64,168         64,655         +487
lanes 0 and 1     54,276,        54,093,        +38
                  54,504         54,649
clock tree        36,885         41,257         +4,372
result buffer     34,592         34,890         +298
hold buffers      8,418          10,141         +1,723
other units,      79,417         78,540         -877
taps, ports
total             628,168        600,106        -28,062
================  =============  =============  ==========

==================================  ====================  ====================
figure                              2.0                   2.1
==================================  ====================  ====================
outline (die)                       2,539.20 x 1,281.12   2,495.04 x 1,259.36
                                    um, own               um, released
routed utilization                  43.81%                45.31%
synthesized cells, registers        47,013, 8,552         42,864, 8,307
``clk_core`` chains                 1,209 or 1,210        1,174 or 1,175
setup, func, ss / tt / ff           +0.456 / +2.373 /     +0.434 / +2.226 /
                                    +3.049 ns             +2.962 ns
hold, func, ss / tt / ff            +0.444 / +0.215 /     +0.418 / +0.222 /
                                    +0.104 ns             +0.113 ns
setup, shift, ss / tt / ff          +8.161 / +9.563 /     +8.293 / +9.650 /
                                    +10.138 ns            +10.224 ns
hold, shift, ss / tt / ff           +0.444 / +0.215 /     +0.495 / +0.230 /
                                    +0.104 ns             +0.113 ns
``clk_core`` insertion (skew), ss   3.949 ns (0.380 ns)   4.030 ns (0.502 ns)
``clk_core``, tt                    2.206 ns (0.199 ns)   2.237 ns (0.268 ns)
``clk_core``, ff                    1.490 ns (0.116 ns)   1.510 ns (0.172 ns)
``clk_reg`` insertion (skew), ss    2.184 ns (0.106 ns)   2.164 ns (0.079 ns)
``clk_reg``, tt                     1.198 ns (0.054 ns)   1.203 ns (0.044 ns)
``clk_reg``, ff                     0.799 ns (0.034 ns)   0.814 ns (0.029 ns)
power on the workload               74.2 mW               73.4 mW
static drop, worst rail             4.6 mV (0.26%)        4.6 mV (0.25%)
throughput, latency                 20.00, 101 cycles     20.00, 101 cycles
==================================  ====================  ====================

Worst paths by sign-off, 2.1:

=====================  ============================================================
check                  path
=====================  ============================================================
setup, func, ss        ``u_attitude.u_interpolate.second_q[13]`` to
                       ``shared_product[26]``
setup, func, tt, ff    ``att_valid`` and ``att_last`` to ``u_attitude.sample_state[2]``
setup, shift           ``u_register_port.core_rdata[28]`` to ``reg_rdata[28]``
hold, func, ss         ``u_attitude.u_att_even.wdata_q[18]`` to the memory's
                       ``din0[18]``
hold, func, tt         ``u_line_of_sight.u_knot_oo.wdata_q[12]`` to ``din0[12]``
hold, ff, both modes   ``reg_addr[3]`` to ``u_register_port.held_addr[3]``
=====================  ============================================================

The folded pair is not on any worst path. Its own worst path after routing
is +0.294 ns by the flow's extraction at ss. The ``clk_core`` skew grew
from 0.380 to 0.502 ns at ss, which the hold repair covers (10,141 um2 of
hold buffers, 1,723 more than 2.0); the clock report passes with no rule net
off the rule for more than 6 um. Power and drop are estimates, with the
memories' 6 mW allowance each.

Sign-off
--------

The first ``--record`` run, on the third layout before the output buffers,
ended so::

   FAIL  faults       11 of 12 items passed, 94 s
           fail cordic_spacing_assertion_11: no item of bench went from pass to fail
   SIGNOFF FAIL kgeo_90_compact (not signed off): 29 passed; failed: faults

The fault's sed looked for ``INPUT_SPACING  = 10`` with two spaces, which
the third RTL no longer has, so it planted nothing. With the pattern fixed
(commit ffb4aab), the ``--record`` run on the final layout wrote the rows of
``kgeo_90_compact``::

   PASS  slack        39 of 39 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  drc          3 of 3 items passed, 994 s
   PASS  lvs          12 of 12 items passed, 633 s
   PASS  rtl          7 of 7 items passed, 612 s
   PASS  faults       12 of 12 items passed, 117 s
   figures: ... power_mw=73.38 period_ns=11.111 setup_slack_ns=0.43381 hold_slack_ns=0.11262
   SIGNOFF PASS kgeo_90_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks (``make compact-checks``) passed 15 of 15 on the
third layout and again on the final one (the throughput and latency step
rerun once the sign-off logs were complete): the lane and deselect benches, withdrawn cells (none), the
floorplan check (45.31%, pins, order, memories, channels and the eight
chains), the clock report, the four-state reset on RTL and both netlists,
scan shift through all eight chains, memory drivers with the 1.2 enable,
memory timing, the scan-table run, throughput and latency from the
sign-off logs (20.00 and 101 cycles on RTL and both netlists), the drop-in
comparison with the 1.3 layout (die, 302 pins and their order, 8 memories,
2,465 met4 and met5 shapes and vias equal), the pair comparison (five
seeds) and the same-text check of the other 20 RTL files. Coverage was
99.5% of lines and 98.8% of branches, and the mutants 29 of 30 and 17 of 20,
the four survivors being those of release 2.0.

The hand-off views were written from the final layout and read back by
``make check-views-grade90_compact``. Not run here: the layout's
equivalence with its RTL by the project's own prover (sign-off's equiv and
rtl checks passed; ``make compact-equiv`` runs in the clean ``make
signoff``, record Sign-off 08), and metal fill.
