Grade 08: closure of the 90 MHz grade in its own outline
=========================================================

The grade's RTL is frozen at 1e4d329 and its first full pass (record Grade
06) left three classes open: slew on one net, utilization in the released
outline, and three runs of clock wire off the tree's rule. This run moves
the grade into the outline that the specification's outline rule gives and
closes each class at its cause. All figures are from the layout built at
commit 82daa31 (grade flow, ``make grade90-gds``) and the sign-off run on it
(``signoff run signoff/kgeo_90.toml --record``).

.. image:: grade_08_closure_in_own_outline.png
   :width: 600
   :alt: the grade routed in its 2,539.20 x 1,281.12 um die

Outline and utilization
-----------------------

The frozen floorplan script takes the core from ``CORE_WIDTH`` and
``CORE_HEIGHT``, and the grade now passes 2,518.96 x 1,259.36 um (5,476
sites by 463 rows). The die is 2,539.20 x 1,281.12 um, exactly the locked
goals. The pins, their order, the memories' rows and orientations and the
grid come from the same script, so the channels widen to 85.1 to 85.6 um
and the street to 264.24 um. The floorplan check passes in full.

==========================  =====================  =====================
figure                      released outline       own outline
                            (Grade 06)             (this run)
==========================  =====================  =====================
placed, utilization         43.30%                 40.05%
placed, setup (flow)        +0.706 ns              +0.430 ns
routed cells and taps       643,612 um2            628,166 um2
routed, utilization         48.60%                 43.81%
routed, setup (flow)        +0.119 ns              +0.201 ns
==========================  =====================  =====================

Placement lost some setup to the wider street, and routing got it back,
since the wider channels left the router room.

Slew
----

What failed: in Grade 06 four pins on one net reached 0.913 ns against
0.75 ns at ss in both modes, on the net ``_2366_`` from ``_2496_`` (an
inverter of ``scan_mode``) through ``max_cap31151`` into the enables of the
``u_knot_ee`` and ``u_height_lo`` memory clock gates and, behind the
buffer, the reset bypasses. The flow's final electrical report was empty.

Cause: both timers were given the same layout and read nearly the same load
(0.255 pF from the flow's extraction, 0.264 pF from sign-off's), and with no
SDC both gave 0.88 to 0.91 ns at the buffer's input. With the functional SDC
read, sign-off's timer still gave 0.91 ns, while the layout's timer gave
0.00 ns at the inverter and 0.07 to 0.11 ns at the loads. The layout's timer
gives no slew to a net that case analysis holds constant, and the SDC holds
``scan_mode`` at 0 in the functional mode and at 1 in shift. So no repair of
the flow ever saw the ``scan_mode`` tree. The slew limit given to repair
(0.75 ns with a 10% margin) and the parasitics were not the cause, and the
driver's place across the street only made the net long. ``scan_en`` is
left free in the layout for the same reason already.

Fix: the grade's stages from placement on run the frozen scripts through
``grade90/flow/stage.tcl``, which lifts the case analysis on ``scan_mode``
for every ``repair_design`` and every electrical report and sets it again
afterwards. Repair now buffers that tree at every stage.

After: sign-off's electrical check passes (19 of 19 items). The eight
memory clock gates' ``scan_mode`` inputs read 0.13 to 0.56 ns at sign-off
and 0.13 to 0.54 ns in the flow. The ten worst slews on cell pins at ss
(``make grade90-slew-table``) are at most 0.660 ns in both timers, and none
is on the ``scan_mode`` tree. ``net9628`` drives scan enables, which case
analysis holds at sign-off but the layout leaves free, so repair sees it. No
other net is near the limit for the same reason. The two lists differ in
order because the flow's and sign-off's extractions differ by a few percent.

===========  ============================================================  ============
sign-off ns  pin                                                           net
===========  ============================================================  ============
0.660        ``antload49/A``                                               ``net27194``
0.660        ``u_attitude.sample_word[4][10]$_DFF_P_/D``                   ``net27194``
0.660        ``hold33954/X``                                               ``net27194``
0.643        ``rebuffer3305/A``                                            ``net3304``
0.643        ``u_dispatch.g_lane[1].u_lane.u_mac.acc_q[12]$_DFF_P_/SCE``   ``net9628``
0.643        ``u_dispatch.g_lane[1].u_lane.u_mac.acc_q[10]$_DFF_P_/SCE``   ``net9628``
0.643        ``rebuffer3304/Y``                                            ``net3304``
0.643        ``u_dispatch.g_lane[1].u_lane.u_mac.term_q[13]$_DFF_P_/SCE``  ``net9628``
0.643        ``u_dispatch.g_lane[1].u_lane.u_mac.acc_q[11]$_DFF_P_/SCE``   ``net9628``
0.643        ``u_dispatch.g_lane[1].u_lane.no_root_q$_DFF_P_/SCE``         ``net9628``
===========  ============================================================  ============

=======  =============================  ======================
flow ns  pin                            net
=======  =============================  ======================
0.656    ``remap25388/B``               ``u_rotation._01596_``
0.656    ``u_rotation._07656_/Y``       ``u_rotation._01596_``
0.656    ``remap27940/B``               ``u_rotation._01596_``
0.644    ``rebuffer1317/A``             ``net1316``
0.643    ``rebuffer1329/A``             ``net1328``
0.631    ``rebuffer3305/A``             ``net3304``
0.630    ``rebuffer3304/Y``             ``net3304``
0.626    ``u_register_port._0632_/A1``  ``_0421_``
0.626    ``u_line_of_sight._05004_/B``  ``_0421_``
0.626    ``rebuffer866/A``              ``_0421_``
=======  =============================  ======================

The flow's list is the same with ``scan_mode`` held, as the functional SDC
alone gives it.

Clock rule
----------

What failed: the grade's clock report allows a run of tree-rule wire off
the rule of at most 6 um. Grade 06 had three runs over it (8.89, 9.25 and
15.84 um). In the new outline the full route left two:

==========================  =====================  ====================
net                         run off the rule       where
==========================  =====================  ====================
``clknet_4_1__f_clk_reg``   24.26 um (met1, met2)  from (89.47, 765.17)
``clknet_13_0_0_clk_core``  11.80 um (met2)        from (86.71, 763.13)
==========================  =====================  ====================

Cause: both runs lie at ``u_att_even``'s south-west corner, where the
memory's control pins (west edge) and data pins (south edge) meet. The
layout picture of that corner shows the 8 um keep-out west of the memory
filled with met2 wires into the control pins and met3 below it with wires
into the data pins. ``clkbuf_13_0_0_clk_core`` sits right under the corner
and ``clkbuf_4_1__f_clk_reg`` in the west strip beside it, so both nets
leave their drivers into that crowd. The router reported the same runs
itself (DRT-9919, 35.6 um of wire of two nets that could not keep the rule
away from pins). The first pass's runs were of the same kind, at the same
corner and at two places in the crowded street.

Attempts, each judged by the clock report and setup:

=================================================  ===============================  ===========
attempt                                            runs over 6 um                   setup flow
=================================================  ===============================  ===========
rule nets routed first in the full route           the same two, 21.33 and 9.68 um  —
the same without timing                            one, 25.58 um                    —
tree cells moved 30 um out of the memories'        three, 6.66 to 8.46 um, in the   +0.082 ns
control corners                                    street
rule-net tree cells kept 15 um from every memory   one, 128.53 um                   +0.080 ns
global route holding back 10% of met1 to met4      overflow of 17 tracks, stopped   +0.014 ns
                                                                                    (global)
the same with 20% on met2 and met3                 overflow of 48 tracks, stopped   −0.762 ns
                                                                                    (global)
every rule net routed again first after repair     four, 6.44 to 7.67 um            +0.201 ns
only the two failing nets routed again first       none, longest run 2.23 um        +0.201 ns
=================================================  ===============================  ===========

Moving the tree's cells only moved the crowding, and cost 0.12 ns of setup
through the tree. The grade has no capacity to hold back at global route,
as the frozen flow found. Routing all 51 rule nets again disturbed nets that
had kept the rule. Routed again alone and first on the routed design, a
failing net gets its tracks while the other wires make way.

Fix: the finish stage writes the routed design before the fill, checks it
with ``scripts/clock_ndr.py`` against the tree stage's DEF, and routes the
nets over the bound again, alone and first, for at most two rounds
(``grade90/flow/stage.tcl``). The layout up to routing stays byte-identical,
and one round sufficed.

After: no rule net is off the rule for more than 6 um (longest run 2.23 um
on ``clknet_4_1__f_clk_reg``), no net lost its rule, and setup and hold in
the flow are unchanged (+0.201 and +0.100 ns). The grade's clock report
passes.

The tree, from the clock report of the routed layout, is the same in both
modes:

==========  ======  ==========  ==========  ==========  ================
clock       corner  min ns      mean ns     max ns      skew ns
==========  ======  ==========  ==========  ==========  ================
clk_core    ss      3.759       3.949       4.139       0.380
clk_core    tt      2.111       2.206       2.310       0.199
clk_core    ff      1.433       1.490       1.549       0.116
clk_reg     ss      2.134       2.184       2.239       0.106
clk_reg     tt      1.175       1.198       1.229       0.054
clk_reg     ff      0.785       0.799       0.819       0.034
==========  ======  ==========  ==========  ==========  ================

The ``clk_core`` tree is 23 to 27 cells deep to 8,466 registers and the
eight memory clock pins (3.834 to 4.064 ns at ss), and the ``clk_reg`` tree
9 to 13 deep to 86 registers. Sign-off's port skew is 0.219 ns at ss for
``clk_core`` (at most 0.5 ns) and 0.067 ns for ``clk_reg``.

Setup and hold
--------------

Sign-off's worst slack of each check, at every corner and in both modes,
with 5% OCV and extracted parasitics:

=============  ==============  ==============  ==============  =================================
check          ss              tt              ff              worst path
=============  ==============  ==============  ==============  =================================
setup, func    +0.456 ns       +2.373 ns       +3.049 ns       ss: lane 1's ``step[13]`` to
                                                               ``u_mac.product_carry_q[33]``
setup, shift   +8.161 ns       +9.563 ns       +10.138 ns      ``held_wdata[17]`` to
                                                               ``cfg_wdata[17]``
hold, both     +0.444 ns       +0.215 ns       +0.104 ns       ff: ``reg_wdata[30]`` to
                                                               ``held_wdata[30]``
recovery       +1.213 ns       +5.623 ns       +7.430 ns       core reset to lane 0's
                                                               ``running[0]``
removal        +0.534 ns       +0.265 ns       +0.157 ns       ``clk_reg`` reset to ``reg_ack``
=============  ==============  ==============  ==============  =================================

The setup path is the balanced multiply-accumulate's first cycle: the
lane's program step (fanout 10) selects the operands, and the Booth
partial products go through the carry-save tree into the product register,
three full adders in series at 1.0 to 1.2 ns each at ss. The data take
9.57 ns, and the capture clock, behind the multiply gate, arrives 0.38 ns
before the launch clock. That logic depth and the gate's place in the tree
limit the period. The same netlist gave +0.133 ns in the released outline.

The hold path is a register-port input. Its budget starts at 0 ns from the
mean ``clk_reg`` arrival, while ``held_wdata`` is clocked behind the held
data gate and its own tree, 0.07 ns later at ff. One hold buffer and the
port buffer carry the data, and the flow stops padding at its 0.05 ns
margin, so the margin of the hold repair is what limits hold, as in every
release (+0.104 ns against +0.105 ns in the first pass).

Sign-off run
------------

``signoff run signoff/kgeo_90.toml --record`` on this layout: SIGNOFF PASS,
30 checks passed, frozen, rebuilt and levels not applicable, record written
(16 figures). Excerpts of its report:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  faults       10 of 10 items passed
   figures: ... synth_cells=47013 die_area_um2=3.253e+06 core_area_um2=3.1723e+06
   cell_area_um2=6.0626e+05 wire_length_um=2.6136e+06 power_mw=74.216 period_ns=11.111
   setup_slack_ns=0.45586 hold_slack_ns=0.1042
   SIGNOFF PASS kgeo_90: 30 passed; not applicable: frozen, rebuilt, levels, record

Goals: die width 2,539.2 um and height 1,281.1 um, area 3,253,020 um2
(at most 3,253,100). Drop 0.241% (4.33 mV) on VDD and 0.256% (4.61 mV) on
VSS, at ``u_knot_oe``, with sources at both ends of the 23 VDD and 23 VSS
straps of the new die. Power 74.2 mW on the workload at tt (75.5 mW in the
first pass), an estimate. Coverage 99.4% of lines and 98.8% of branches,
mutants 29 of 30 and 17 of 20, the same four survivors as in the first
pass. The rtl check proves all but 856 of 26,210 compare points, which rest
on 64 random runs of 20,000 cycles.

The project's own checks on this layout (``make grade90-checks``) pass all
twelve steps, the clock report included.

What was not run or stays listed
--------------------------------

* The experiments above ran on copies of the tree stage or of the routed
  database, and were judged by the clock report and the flow's timing, not
  by sign-off.
* Memory timing, power and drop are estimates from the memories' typical
  views, as in every release.
