Memory clock 01: gates in the place of the memories' leaf buffers
=================================================================

Release 1.1 adds a clock gate, its NOR enable and a tie cell beside each of
the eight memories of the ECO's routed layout (``make memclk``, commit
d14297e). In that layout every memory's ``clk0`` hangs alone on a leaf
buffer of the tree (``clkbuf_leaf_98_clk_core`` and seven more, all
``clkbuf_4``), which sits 10 to 20 um from the pin. The first question was
where the gate goes.

A gate behind the leaf buffer adds its whole insertion delay to the memory's
clock. We tried that first, as a scratch copy of the gate stage that keeps
the buffers (not committed), and timed it on the gate stage's extracted
wires. The memories' clocks came 0.28 to 0.32 ns later at ss and 0.10 to
0.11 ns later at ff, and hold at their inputs fell to +0.022 ns at ss
(``u_att_even``, ``din0``) and +0.033 ns at ff, under the repair margin of
0.05 ns on many pins. The committed gate stage instead removes each leaf
buffer and puts the gate on the buffer's input net, in about the same
place. ``sdlclkp_1`` is only a little slower than the ``clkbuf_4`` that it
replaces, so the memories keep most of their old arrival.

Clock arrival at ``clk0`` and the worst slack into (``din0``, ``addr0``,
``csb0``, ``web0``) and out of (``dout0``) each memory, in ns, from the
layout tool's timing on each layout's own extraction
(``make memory-timing``). Setup is at ss, hold at ff:

=================  ======================  ======================  ======================
memory             ECO (1.0)               gate behind buffer      1.1, gate in its place
                   clk ss/ff  in h  out s  clk ss/ff  in h  out s  clk ss/ff  in h  out s
=================  ======================  ======================  ======================
``u_att_even``     3.864/1.389 .164 4.207  4.184/1.496 .052 3.922  4.023/1.441 .123 4.120
``u_att_odd``      3.774/1.393 .198 4.127  4.073/1.495 .091 3.858  3.908/1.438 .151 4.040
``u_knot_ee``      3.777/1.402 .149 4.603  4.107/1.513 .033 4.305  3.967/1.465 .145 4.492
``u_knot_eo``      3.778/1.403 .167 3.664  4.107/1.513 .052 3.368  3.923/1.450 .167 3.582
``u_knot_oe``      3.812/1.421 .181 4.449  4.144/1.533 .063 4.149  3.964/1.474 .125 4.368
``u_knot_oo``      3.688/1.384 .159 3.914  3.968/1.479 .060 3.657  3.793/1.420 .172 3.863
``u_height_lo``    3.753/1.422 .161 2.596  4.059/1.525 .053 2.318  3.934/1.480 .153 2.492
``u_height_hi``    3.841/1.449 .171 3.675  4.146/1.552 .063 3.393  3.963/1.490 .128 3.612
=================  ======================  ======================  ======================

The later memory clock gives the paths into the memories more setup slack
(9.6 to 10.7 ns at ss in every layout) and takes the same from the read
data paths out of them, which keep 2.5 ns or more. Hold out of the memories
stays above 6.3 ns. The tt arrivals and the ss hold and ff setup columns are
in ``build/memclk/flow/reports/memory_timing.txt``.

The whole reports, arrivals at ss, tt and ff, then setup (``s``) and hold
(``h``) slack into and out of each memory at ss and ff. ECO (release 1.0)::

   memory                                  clk_ss  clk_tt  clk_ff  in_s_ss in_s_ff in_h_ss in_h_ff  out_s_ss out_s_ff out_h_ss out_h_ff
   u_attitude.u_att_even.u_macro            3.864   2.106   1.389   10.304  11.458   0.359   0.164    4.207   5.046   6.355   6.465
   u_attitude.u_att_odd.u_macro             3.774   2.082   1.393     9.73  11.284   0.543   0.198    4.127   4.993   6.336   6.444
   u_line_of_sight.u_height_hi.u_macro      3.841   2.144   1.449    9.627  11.245   0.511   0.171    3.675   4.827    7.12   6.768
   u_line_of_sight.u_height_lo.u_macro      3.753   2.099   1.422    9.618  11.246   0.529   0.161    2.596   4.522   7.109   6.772
   u_line_of_sight.u_knot_ee.u_macro        3.777   2.088   1.402   10.716  11.605   0.406   0.149    4.603   5.224   6.242   6.384
   u_line_of_sight.u_knot_eo.u_macro        3.778   2.092   1.403   10.021  11.342   0.436   0.167    3.664   4.937   6.291   6.384
   u_line_of_sight.u_knot_oe.u_macro        3.812   2.110   1.421   10.284  11.465   0.527   0.181    4.449   5.177    6.37   6.441
   u_line_of_sight.u_knot_oo.u_macro        3.688   2.052   1.384    9.571  11.218   0.515   0.159    3.914   4.964   6.537   6.497

Release 1.1::

   memory                                  clk_ss  clk_tt  clk_ff  in_s_ss in_s_ff in_h_ss in_h_ff  out_s_ss out_s_ff out_h_ss out_h_ff
   u_attitude.u_att_even.u_macro            4.023   2.187   1.441   10.464   11.51   0.294   0.123     4.12   5.027   6.433   6.482
   u_attitude.u_att_odd.u_macro             3.908   2.150   1.438    9.853  11.325   0.403   0.151     4.04   4.964     6.4   6.458
   u_line_of_sight.u_height_hi.u_macro      3.963   2.207   1.490    9.743  11.284   0.383   0.128    3.612   4.813   7.177    6.78
   u_line_of_sight.u_height_lo.u_macro      3.934   2.190   1.480    9.788  11.301   0.461   0.153    2.492   4.498   7.204   6.795
   u_line_of_sight.u_knot_ee.u_macro        3.967   2.186   1.465   10.709  11.605   0.406   0.145    4.492   5.197   6.342   6.408
   u_line_of_sight.u_knot_eo.u_macro        3.923   2.166   1.450   10.038  11.372   0.457   0.167    3.582   4.919   6.364     6.4
   u_line_of_sight.u_knot_oe.u_macro        3.964   2.189   1.474   10.426  11.511   0.367   0.125    4.368   5.155   6.443   6.459
   u_line_of_sight.u_knot_oo.u_macro        3.793   2.105   1.420    9.668  11.251   0.523   0.172    3.863   4.954   6.582   6.504

The ECO's repair and finish stages then ran unchanged on the gate stage's
output. The repair stage buffered the new ``scan_mode`` branch, whose eight
NOR inputs stretch 1.9 mm across the die (4.4 ns of slew before, inside the
limit after), and touched 100 cells in all. The finish stage changed four.
No start cell moved, and the only start cells removed are the eight leaf
buffers. The router reported no violation and no antenna fault at any
stage.

Sign-off of this layout (``signoff run signoff/kgeo_memclk.toml``, first
runs) against the release 1.0 run of the ECO:

==================================  ===================  ===================
figure                              ECO (1.0)            1.1
==================================  ===================  ===================
power on the workload               82.8 mW              69.9 mW
memories from Liberty               13.7 mW              0.84 mW
memories from the power target      48.0 mW              48.0 mW
clock network                       8.20 mW              8.18 mW
the eight gates                     —                    0.02 mW
setup slack, ss                     +0.380 ns            +0.378 ns
hold slack, worst corner            +0.133 ns            +0.127 ns
clk_core skew, port skew            0.42 ns, 0.23 ns     0.42 ns, 0.23 ns
clk_reg mean arrival, ss            2.211 ns             2.235 ns
IR drop, worst rail                 5.4 mV (0.30%)       4.4 mV (0.25%)
==================================  ===================  ===================

Each memory's Liberty power fell from 2.23 mW (32x512), 1.55 mW (32x256)
and 1.51 mW (8x1024) to between 0.03 and 0.27 mW, within 0.01 mW of the
specification's estimate from the access rates (Memory clock gates,
Expected power). The block's figure fell by 12.9 mW, about the memories'
whole clock share. The 48 mW that the power target adds for the memories is
the same in both columns, and glitch power is not counted in either.

The first sign-off run failed only in the frozen comparison, because the
exceptions named the NOR and tie cells, which are new cells off the tree and
no change, and left out the eight memories, whose clock pin moved from its
leaf buffer to its gate. ``eco/memclk/frozen_except.py`` now lists the
removed buffers, the gates and the eight memories. The ``clk_reg`` arrival
moved by 24 ps with no clock cell changed. We did not trace that to a net;
the rerouted nets of the west strip are the likely cause.

Memory timing, the memories' power and the drop rest on the memories'
typical-only views and are estimates.
