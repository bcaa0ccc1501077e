Memory deselect 01: csb_last registers on compact leaves of the tree
=====================================================================

Release 1.2 adds a ``csb_last`` register and replaces the NOR enable with an
``a31oi_2`` beside each of the eight memory clock gates of the 1.1 routed
layout (``make deselect``, layout of commit 2842002, signed off at 5a6ca17).
The deselect stage stitches each register into a ``clk_core`` chain, and
the ECO's repair and finish stages run unchanged after it. Three things
had to be decided on the way: where the reset term is taken, which cell
makes the enable, and which clock net the new registers hang on.

.. image:: deselect_01_registers_on_compact_leaves.png
   :width: 600
   :alt: the 1.2 layout, unchanged at this scale from release 1.1

Reset term and enable cell
--------------------------

The first stage run tapped ``rst_sync_n`` only from the nets reached
through plain buffers, and those are two nets beside the reset
synchronizer at the west edge. All eight enables hung on the multiplexer's
own output, 0.80 pF, and setup at the stage's timing fell to -0.925 ns
(``u_reset_core.u_bypass_sync`` to ``u_knot_ee.web_q``). The tree of that
reset runs through inverter pairs. The tap now follows buffers and
inverters, keeps the nets of the multiplexer's polarity and takes the one
with a pin nearest to each gate. The enable's setup slack at ss is then
1.8 to 9.6 ns (table below). ``a31oi_1`` is one of the 28 cells that the kit
update withdraws, so the enable is an ``a31oi_2``, which the synthesized
netlist's step showed when the first build of it stopped.

Clock of the new registers
--------------------------

Each ``csb_last`` must run on the free-running ``clk_core``. Five nets were
tried, each by a whole ECO, and all but the first by sign-off's clock
checks (``--only clocks,slack,electrical,frozen``). Skew is sign-off's:

=====================================  =================  ==========  ================
clock net of csb_last                  worst clock slew   clock skew  result
=====================================  =================  ==========  ================
leaf of the request register           0.81 ns at ss      —           over the SDC's
                                       (stage's check)                0.75 ns
net of the gate's own ``clkbuf_1``     225.75 ps at tt    —           fails sign-off,
                                                                      5 pins over 150
net ahead of that ``clkbuf_1``         117.9 ps at tt     0.763 ns    passes, skew
                                                                      nearly doubled
leaf with the nearest driver,          136.5 ps at tt     0.424 ns    passes, little
register beside the gate                                              slew margin
compact leaf with the nearest sink,    81.6 ps at tt      0.424 ns    kept
register beside that sink
=====================================  =================  ==========  ================

The request registers' leaves come from buffers up to 900 um away, as the
1.0 tree was built, and have no slew to spare for another sink. The gates'
``clkbuf_1`` leaves drive one pin each. The net ahead of them is clocked
about 0.55 ns earlier than the ordinary leaves, so the new registers became
the tree's earliest sinks. Beside the west memories the nearest leaf driver
is 100 to 200 um off, and a register beside its gate stretched that leaf to
136.5 ps. The kept stage takes the leaf of the free-running tree (half
perimeter at most 250 um) that has a sink nearest to the gate, and places
the register beside that sink, so that the register's data wires are
stretched instead of the clock leaf. ``u_knot_oe``'s register was legalized
49.8 um from its target, for want of a free site.

Chains
------

=====  ==========  ========  ========  ====================================
chain  clock       1.1       1.2       registers added
=====  ==========  ========  ========  ====================================
0      clk_reg     86        86
1      clk_core    1,158     1,160     ``u_att_even``, ``u_att_odd``
2      clk_core    1,159     1,159
3      clk_core    1,158     1,160     ``u_knot_ee``, ``u_knot_oe``
4      clk_core    1,159     1,159
5      clk_core    1,158     1,160     ``u_knot_eo``, ``u_knot_oo``
6      clk_core    1,159     1,160     ``u_height_lo``
7      clk_core    1,158     1,159     ``u_height_hi``
=====  ==========  ========  ========  ====================================

Every register went between two registers of its chain at a link that it
lies on (no added wire by the stage's measure), so no chain begins or ends
on a new register. The longest load is 1,160 shift cycles. The floorplan
check's balance item reads ``core chains of [1160, 1159, 1160, 1159, 1160,
1160, 1159]`` and the scan shift check passes all eight chains.

Before and after
----------------

Sign-off of release 1.1 (clean build of 0131f40) against the record run of
release 1.2 (``signoff run --record``, ``SIGNOFF PASS kgeo_deselect: 31
passed``):

==============================  =============  =============
figure                          1.1            1.2
==============================  =============  =============
setup, func, ss                 +0.378 ns      +0.378 ns
hold, func, ff                  +0.127 ns      +0.124 ns
setup, shift, ss                +9.740 ns      +9.738 ns
hold, shift, ff                 +0.134 ns      +0.133 ns
clock skew (sign-off)           0.424 ns       0.424 ns
port skew, ss                   0.229 ns       0.231 ns
clock slew, tt                  80.1 ps        81.6 ps
clk_reg mean arrival, ss        2.235 ns       2.235 ns
static drop, VDD                4.44 mV        4.48 mV
                                (0.247%)       (0.249%)
power, total                    69.86 mW       70.41 mW
memories' Liberty share         0.836 mW       1.269 mW
clock network (sign-off)        8.18 mW        8.19 mW
clock buffers (``clkbuf_*``)    7.72 mW        7.73 mW
memory clock gates              0.020 mW       0.021 mW
new registers and enables       0.0004 mW      0.028 mW
                                (NOR enables)
cells added, resized, moved     124, 6, 0      38, 15, 3
nets rerouted                   634            677
==============================  =============  =============

Power of each memory from the sign-off power run, and its clock edge rate
(``clk0`` toggles per cycle / 2) from the workload's activity:

=================  ==========  ==========  =========  ==========  ===========
memory             1.1 (mW)    1.2 (mW)    1.2 est.   edge rate   est. rate
=================  ==========  ==========  =========  ==========  ===========
``u_att_even``     0.271       0.349       0.33       14.83%      14.3%
``u_att_odd``      0.271       0.349       0.33       14.83%      14.3%
``u_knot_ee``      0.061       0.119       0.11       7.04%       6.51%
``u_knot_eo``      0.055       0.108       0.10       6.37%       5.84%
``u_knot_oe``      0.055       0.108       0.10       6.37%       5.84%
``u_knot_oo``      0.056       0.109       0.10       6.37%       5.84%
``u_height_lo``    0.031       0.059       0.05       3.31%       2.77%
``u_height_hi``    0.035       0.068       0.06       3.91%       3.38%
total              0.836       1.269       1.2
=================  ==========  ==========  =========  ==========  ===========

Every memory's edge rate is 0.53 points over the specification's estimate,
which is 42 of the run's 7,955 ``clk_core`` cycles. That is the workload
run's own core reset: the reset term holds every gate open while it lasts,
as the specification says, and the estimate counted runs of accesses
alone. Those cycles cost 0.09 mW of the memories' share, and the 1.2 figure
stands 0.5 mW over 1.1 against the 0.4 mW expected. The new registers and
enables draw 0.028 mW, more than the 0.01 mW expected, mostly the clock
pins of the eight registers.

Clock arrival at each memory's ``clk0`` and the worst slack into and out of
each memory and into its gate's enable, ns, from
``make memory-timing-deselect`` (the layout tool's timing on each layout's
own extraction). The memories' arrivals moved by 9 ps at most:

=================  ===================  ===================  ==========  ==========
memory             clk ss/tt/ff 1.1     clk ss/tt/ff 1.2     enable s    enable h
                                                             ss 1.1/1.2  ff 1.1/1.2
=================  ===================  ===================  ==========  ==========
``u_att_even``     4.023/2.187/1.441    4.029/2.190/1.442    9.81/9.60   .506/.330
``u_att_odd``      3.908/2.150/1.438    3.901/2.147/1.436    9.35/9.12   .509/.544
``u_knot_ee``      3.967/2.186/1.465    3.971/2.188/1.466    10.22/5.38  .382/.369
``u_knot_eo``      3.923/2.166/1.450    3.927/2.167/1.451    9.16/3.75   .557/.410
``u_knot_oe``      3.964/2.189/1.474    3.973/2.193/1.476    9.60/5.90   .539/.401
``u_knot_oo``      3.793/2.105/1.420    3.798/2.108/1.422    9.25/3.64   .559/.325
``u_height_lo``    3.934/2.190/1.480    3.933/2.189/1.480    9.31/2.57   .525/.383
``u_height_hi``    3.963/2.207/1.490    3.961/2.206/1.489    9.01/1.77   .632/.351
=================  ===================  ===================  ==========  ==========

Into the memories the worst setup slack at ss is 9.58 to 10.71 ns and the
worst hold slack at ff 0.123 to 0.171 ns, out of them 2.49 to 4.49 ns of
setup at ss and 6.40 ns or more of hold at ff, within 40 ps of 1.1 except
the ``u_knot_eo`` inputs (setup at ss 10.04 to 9.58 ns). The enable's setup
slack falls where the reset term comes from the west edge across the die,
1.77 ns at ``u_height_hi``. The whole reports are in
``build/deselect/flow/reports/memory_timing.txt`` and
``build/memclk/flow/reports/memory_timing.txt``.

The 24 ps of release 1.1
------------------------

Release 1.1 moved the ``clk_reg`` mean arrival at ss from 2.211 to
2.235 ns with no clock cell changed. A net-by-net comparison of the ECO's
and the 1.1 routed DEF finds two ``clk_reg`` nets rerouted, both trunk nets
that run north to south at x = 76 to 101 um, beside the gate, enable and
tie that 1.1 placed at ``u_att_even`` (75, 781 um). In
``clknet_1_0_0_clk_reg`` the router replaced about 150 um of met4 at the
tree's double width with about 200 um of met2 at minimum width, so every
one of the 86 ``clk_reg`` sinks is driven through a more resistive trunk.
The 1.1 gate stage never took that net's wires off; the detailed router
moved it while it cleared its violations around the new cells. Release 1.2
rerouted the same two nets and 36 other clock nets near its cells, and the
``clk_reg`` mean arrival moved by less than 1 ps.

What these figures rest on
--------------------------

The memories' timing, their power and with them the block's power and drop
come from the memories' typical-only views and from the 6 mW that the
targets add for each memory (48 of the 70.41 mW), so they are estimates, as
in every release. The enable and clock figures above do not depend on the
memories' views. Not checked: a transistor-level view of the macro, the
macro's read data after an added edge, and metal fill and density.
