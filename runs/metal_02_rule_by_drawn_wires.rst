Metal 02: the two clk_reg nets drawn on the rule (release 1.3)
==============================================================

The three routing trials of record Metal 01 left 220 um or more of the two
nets off the rule. In each of them the router was asked to find a route
with the rule's spacing in the 80 um strip west of ``u_att_even``, and it
kept the rule nowhere near the held clock and memory nets and tapered
instead. The cause is not the lack of room. A count of the held nets' met3
and met4 shapes, and of the straps' via pads, shows a met4 column between
the VSS strap at x = 51.72 um and the clock columns at x = 61.8 um that is
free of every held shape from y = 725 to 980 um, and met3 rows midway
between the straps' via pads below the memory that are free across the
strip. The router just does not take them.

So release 1.3 draws the two nets' wires itself, from a route file
(``eco/metal/route.txt``), and lets the router move only the signal nets
in the way. ``make metal`` (``eco/metal/metal.tcl``) works on the 1.2
routed database:

#. It checks the rebuilt 1.2 base against the committed digest of the 1.2
   release build.
#. It holds the 3,472 clock nets and nets on a memory pin as special wires,
   takes the two nets' wires off, and puts in stand-ins for the new wires,
   grown by the rule's extra spacing, so that the router's own spacing from
   them is the rule's.
#. It takes off the 74 signal nets within that spacing and routes them
   again, with the router timing its routes and curing antennas by metal
   bridges alone. A violation left after 64 rounds, an unrouted net or any
   changed cell stops it.
#. It encodes the two nets' real wires on the rule, with ``TAPER`` only on
   the stubs at the five cell pins, checks antennas on every net with new
   wires, and writes the routed regular nets, which
   ``scripts/splice_nets.py`` puts into the 1.2 DEF.
#. The result must pass the clock rule against 1.2 (no other rule net with
   changed wires, no run off the rule over 6 um), the digest of the 1.2 base
   (die, rows, pins, all 185,787 components with fill and taps, special
   nets) and the special-net comparison with 1.2. Then come extraction at
   the three corners, timing, the electrical report and the GDS.

Four earlier runs of the stage failed and changed the route file or the
stage:

* Stand-ins joined to the pin stub by a thin wire left a 0.12 um notch,
  which the router counted as a violation of the net itself. The taper on
  the driver's stub now ends 0.5 um further up.
* A met2 wire on the rule, crossing two rows of cells to leaf_1's pin,
  walled in a neighbouring flop's pin. That branch now comes in on met3 at
  the pin's height, and its met2 stub became a stacked via.
* With every signal net held as well, the 74 freed nets found no room and
  took detours of up to 3 mm, with 6 ns slews. Signal nets clear of the new
  wires are therefore left for the router to move.
* With ``clknet_2_0__f_clk_reg``'s column east of the VDD strap at
  x = 65.32 um, the router moved a 242 um net (``net12610``, an ``inv_2``
  into ``u_att_even.addr_q[4]``) onto a 479 um detour, to 0.95 ns of slew
  against the 0.75 ns limit. The column moved beside the first net's, 2.76
  um from it, so that their stand-ins do not touch, and the strip east of
  the strap stays free.

Results
-------

The layout is that of ``make metal`` at commit 1e85d88, with the default
six threads (a run with eight gave the same counts of held, freed and
changed nets). The sign-off figures are those of ``signoff run
signoff/kgeo_metal.toml`` on that layout (31 checks passed, only
``record`` failed for want of rows), and of the run with ``--record`` that
wrote them.

====================================  =========================  =========================
figure                                release 1.2                release 1.3
====================================  =========================  =========================
``clknet_1_0_0_clk_reg``, routed      286.25 um                  322.88 um
  off the rule                        277.00 um (met1 14.72,     2.01 um (met1 1.84,
                                      met2 190.46, met3 9.70,    met2 0.17), at the
                                      met4 62.12)                two pins
  total / coupling capacitance, ss    65.91 / 44.98 fF           74.41 / 25.67 fF
``clknet_2_0__f_clk_reg``, routed     140.00 um                  179.57 um
  off the rule                        81.41 um (met1 0.68, met2  2.33 um (met1 1.38,
                                      0.70, met3 49.89, met4     met2 0.95), at the
                                      30.13)                     three pins
  total / coupling capacitance, ss    37.28 / 13.92 fF           44.54 / 11.12 fF
other rule nets' wires                --                         unchanged (58 nets)
longest run off the rule, any net     222.26 um                  5.96 um (met2 and met3
                                      (``clknet_1_0_0_clk_reg``) of
                                                                 ``clknet_5_0_0_clk_core``,
                                                                 unchanged from 1.2)
rule's spacing around the new wires   --                         kept: 31 shapes, least
                                                                 met2 0.650, met3 0.805,
                                                                 met4 >= 1.240 um
nets with changed wires               --                         487 (the two, the 74
                                                                 freed and 411 that the
                                                                 router moved aside);
                                                                 sign-off counts 482
cells added, removed, resized, moved  --                         0, 0, 0, 0
antennas                              0                          0 (13 nets cured by 18
                                                                 metal bridges)
====================================  =========================  =========================

The capacitances come from sign-off's own extraction at ss
(``scripts/spef_net_caps.py`` on ``parasitics/ss_100C_1v60.spef`` of each
run). The longer route raises each net's total by about a fifth, and the
rule's spacing cuts the first net's coupling by 43%.

``clk_reg`` insertion delay, mean over the 86 registers, and skew, from the
project's clock report on each layout's own extraction (equal in both
modes, since shift only holds ``scan_en``):

======  ===================  ===================  ===================
layout  ss                   tt                   ff
======  ===================  ===================  ===================
1.2     2.209 ns, 0.156 ns   1.218 ns, 0.081 ns   0.815 ns, 0.047 ns
1.3     2.231 ns, 0.166 ns   1.224 ns, 0.088 ns   0.818 ns, 0.051 ns
======  ===================  ===================  ===================

Worst slack of each mode and corner in sign-off (``scripts/worst_paths.py``
on each run's timing reports; 1.2 from its record run):

=====  ======  =========  =========  ===============================================================
mode   corner  1.2 ns     1.3 ns     worst path of 1.3
=====  ======  =========  =========  ===============================================================
func   ss      +0.378     +0.378     setup ``u_dispatch.g_lane[1].u_lane.step[20]`` to ``product_q[44]``
func   ss      +0.300     +0.294     hold ``u_att_even.addr_q[0]`` to the memory
func   tt      +3.513     +3.511     setup ``res_ready`` to ``u_result.u_output_gate``
func   tt      +0.171     +0.167     hold ``u_att_even.addr_q[0]`` to the memory
func   ff      +4.367     +4.366     setup ``att_valid`` to ``u_attitude.u_gate_sample``
func   ff      +0.124     +0.122     hold ``u_att_even.addr_q[0]`` to the memory
shift  ss      +9.738     +9.783     setup ``core_rdata[31]`` to ``reg_rdata[31]``
shift  ss      +0.551     +0.551     hold ``u_rotation.amp_q[8]`` to ``amp[8]``
shift  tt      +11.095    +11.121    setup ``core_rdata[31]`` to ``reg_rdata[31]``
shift  tt      +0.247     +0.247     hold ``u_result.g_entry[5].data[29]`` to ``g_entry[3]``
shift  ff      +11.644    +11.654    setup ``core_rdata[31]`` to ``reg_rdata[31]``
shift  ff      +0.133     +0.133     hold ``u_result.g_entry[5].data[29]`` to ``g_entry[3]``
=====  ======  =========  =========  ===============================================================

The project's clock report also shows the ``clk_core`` clock of
``u_att_even`` 70 ps later at ss (4.099 against 4.029 ns, 43 ps at tt, 24 ps
at ff), the latest of the memories' clocks in both layouts. Its branch is
held, but signal nets routed again now run beside it (``clknet_10_0_0_clk_core``
rose from 10.7 to 14.6 fF in the stage's extraction). The memory's input
hold at ss falls from 0.292 to 0.283 ns in the memory timing report, and
sign-off's own extraction moves the hold slack into it by 6 ps only.

The worst paths are those of 1.2 except for the ff setup path, whose
start moved from ``u_attitude.sample_state[1]`` to ``att_valid`` by 1 ps.
Power is 70.42 mW against 70.41, drop 4.48 mV (0.25%) in both, and clock
and port skew as in 1.2 within 3 ps. The stage's own timing after extraction
reads +0.054 ns of setup at ss, against +0.101 ns for 1.2 in the same
report; sign-off's ss slack is the same 0.378 ns, since its worst path is
far from the strip.

GDS, layer by layer (``make metal-gds-diff``, 1.2 against 1.3, XOR of the
flattened layers): poly and every base layer, li1, via4, met5 and every
label and pin datatype are equal. The changed layers are mcon (8.7 um2 of
XOR), met1 (1,107), via (65), met2 (1,716), via2 (88), met3 (3,195), via3
(60) and met4 (3,240 um2). The new contacts' li1 pads lie within the cells'
pins, so the li1 mask is unchanged. No cell or memory instance differs;
6,924 via instances do.

==========================  ==================================================
picture                     what it shows
==========================  ==================================================
``metal_02_1_2.png``        1.2: the two nets (bright) along the memory's
                            west edge, x 45 to 145 um, y 715 to 985 um
``metal_02_1_3.png``        1.3: the same box, the nets on their met4
                            columns at x = 54.74 and 57.50 um and the met3
                            rows below the memory
==========================  ==================================================

.. image:: metal_02_1_2.png
   :width: 250

.. image:: metal_02_1_3.png
   :width: 250

Sign-off (``signoff run signoff/kgeo_metal.toml``, 23 minutes), excerpt::

   PASS  antenna      1 of 1 items passed, 166 s
   PASS  electrical   19 of 19 items passed, 226 s
   PASS  slack        39 of 39 items passed, 231 s
   PASS  frozen       9 of 9 items passed, 428 s
   PASS  routing      6 of 6 items passed, 578 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          12 of 12 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  faults       6 of 6 items passed, 4 s
   SIGNOFF FAIL kgeo_metal (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The routing note says that sign-off does not judge the rule's spacing.
``make check-metal-spacing`` (``scripts/ndr_spacing.py``) stands in: it
measures every shape of the two nets that claims the rule against every
shape of other nets, pins and obstructions on its layer, and passed as in
the table. Its bad input (a signal wire 0.40 um from a rule wire on met4)
fails it. A trial of the frozen check with li1 held failed on 134 new
contacts (``L1M1_PR new at 97.75 732.87`` and more), so li1 stays out of
``layers``, and the GDS comparison shows the li1 mask unchanged.

Own checks on the 1.3 layout, all passed: the clock rule against 1.2, the
special nets, the rule's spacing, the GDS comparison, withdrawn cells, the
floorplan check on the routed DEF, the clock report, four-state, scan shift
through all eight chains, memory drivers with ``--deselect``, memory
timing, the scan tables through a scan test, and ``make equiv-metal``,
which proved the routed 1.3 netlist equal to the 1.2 RTL (1,116 of 1,116
compare points). ``make metal-antenna-selftest`` ran the stage without the
antenna cure, and it stopped with 13 nets over the ratio. ``make
handoff-metal check-views-metal`` wrote the 1.3 views and read them back
within 6.7 ps at ss and 2.0 ps at ff.

Not checked: the rule's spacing on the 60 rule nets other than the two is
left to the comparison with 1.2, which shows their wires unchanged. Memory
timing, power and drop rest on the memories' typical-only views, as in
every release.
