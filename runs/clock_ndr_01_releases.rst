Clock NDR 01: tree nets that left the non-default rule
======================================================

The tree builder gives the 60 nets of the upper levels of the two clock
trees a non-default rule, ``CTS_NDR_0``. In this kit the rule keeps each
layer's minimum width and widens the spacing (met2 from 0.14 to 0.64 um,
met3 from 0.30 to 0.705 um, met4 from 0.30 to 1.24 um), so a wire that
leaves it keeps its resistance on its layer but couples more to its
neighbours. The DEF marks such a wire with ``TAPER``. The other 2,798 clock
nets have no rule.

Memory deselect 01 found about 150 um of ``clknet_1_0_0_clk_reg`` moved from
met4 to met2 by the incremental route of release 1.1. To see how far the
ECOs took tree nets off the rule, ``scripts/clock_ndr.py`` reads a routed
DEF and gives each clock net's rule, routed length and off-rule length by
layer. With ``--compare`` it lists the clock nets of both layouts whose
off-rule length grew or whose rule was dropped. ``make clock-ndr-releases``
compares release 1.1 with the ECO's layout and release 1.2 with release 1.1,
the layouts that the two ECOs started from. All figures come from a clean
build of commit 49427eb. The figures of the frozen and ECO layouts alone
come from the script run on those layouts directly.

Nets that left the rule
-----------------------

Lengths in um:

=======  =========================  ========  ========  ========  ========
release  net                        off rule  off rule  routed    routed
                                    before    after     before    after
=======  =========================  ========  ========  ========  ========
1.1      ``clknet_1_0_0_clk_reg``   0.85      283.80    283.79    283.80
1.2      ``clknet_2_0__f_clk_reg``  75.63     81.41     141.84    140.00
=======  =========================  ========  ========  ========  ========

From the two reports::

   after  .../memclk/flow/final.def: 2858 clock nets, 60 with a non-default rule (CTS_NDR_0 60)
   clock nets rerouted: 39, 4 of them with a rule before
   clock nets that left the rule: 1

   net                   rule       off-rule before um  off-rule after um  routed before um  routed after um  off-rule after by layer um
   clknet_1_0_0_clk_reg  CTS_NDR_0                0.85             283.80            283.79           283.80  met1 15.40, met2 220.30, met3 14.28, met4 33.83

   after  .../deselect/flow/final.def: 2858 clock nets, 60 with a non-default rule (CTS_NDR_0 60)
   clock nets rerouted: 36, 3 of them with a rule before
   clock nets that left the rule: 1

   net                    rule       off-rule before um  off-rule after um  routed before um  routed after um  off-rule after by layer um
   clknet_2_0__f_clk_reg  CTS_NDR_0               75.63              81.41            141.84           140.00  met1 0.68, met2 0.70, met3 49.89, met4 30.13

Release 1.1 rerouted ``clknet_1_0_0_clk_reg`` without the rule on every
wire, not only on the part that changed layer. Its length stayed the same,
but 140.8 um of met4 became 142.0 um of met2, which is the shift that
Memory deselect 01 saw:

==========  ======  ======  ======  ======  ========
layout      met1    met2    met3    met4    off rule
==========  ======  ======  ======  ======  ========
frozen      1.84    77.68   28.39   177.12  11.97
ECO         2.30    78.30   28.53   174.66  0.85
1.1         15.40   220.30  14.28   33.83   283.80
1.2         14.72   192.84  13.50   65.19   277.00
==========  ======  ======  ======  ======  ========

The other rule nets that release 1.1 rerouted kept or reduced their
off-rule length (``clknet_2_0__f_clk_reg`` fell from 90.31 to 75.63 um).
Release 1.2 rerouted the two ``clk_reg`` nets again.
``clknet_1_0_0_clk_reg`` came back onto the rule for 6.8 um only, and
``clknet_2_0__f_clk_reg`` lost another 5.8 um, mostly on met3 and met4. The
third rule net that 1.2 touched, ``clknet_11_9_0_clk_core``, kept its
0.66 um. Memory deselect 01 gives 38 clock nets rerouted by release 1.2,
where the checker finds 36 whose wires differ. The difference was not
traced.

Every layout
------------

==========  ==========  ==============  ===============  ===============
layout      clock nets  with the rule   off-rule wire    runs over 6 um
==========  ==========  ==============  ===============  ===============
frozen      2,858       60              225.97 um        2
ECO         2,858       60              160.02 um        3
1.1         2,858       60              428.29 um        3
1.2         2,858       60              427.26 um        4
==========  ==========  ==============  ===============  ===============

The frozen layout is not clean either. ``clknet_2_0__f_clk_reg`` has no wire
on the rule (146.16 um), as the route stage left it (a DEF written from the
route stage's database reads the same), and ``clknet_1_0_0_clk_reg`` has
11.12 um of met2 off the rule in mid-route. The ECO's reroute put 56 um of
the first and all of the second back on the rule, and the off-rule length of
three other nets grew by under 0.9 um (``clk_core``,
``clknet_10_4_0_clk_core`` and ``clknet_4_0_0_clk_core``). Every run over
the tolerance in all four layouts is on these two ``clk_reg`` nets.

Tolerance
---------

``--require-rule`` fails on a connected run of off-rule wire longer than
6 um. In the frozen layout the rule nets have 140 off-rule runs. Apart from
the two ``clk_reg`` nets, the longest is 5.96 um (2.76 um of met3 and
3.20 um of met2 into the input of ``clkbuf_6_2_0_clk_core``) and every
other one is 1.94 um or shorter. Those short runs lead into a pin or a port,
or lie within about 2 um of one, so 6 um allows what the frozen tree does
around its pins.

On a single layout ``--require-rule`` also fails every clock net without a
rule, which is 2,798 nets in each of these layouts. With ``--compare`` it
holds only the nets that had the rule before. In
``make check-clock-ndr-selftest`` the checker passes a small good layout
and fails on a dropped rule, on long ``TAPER`` wires split by a ``VIRTUAL``
point, on a coordinate that is not a number and on a DEF cut short inside
``NETS``.

Not checked
-----------

The timing of the off-rule wires was not extracted here. The 24 ps that the
``clk_reg`` arrival moved in release 1.1 (Memory deselect 01) has not been
split into the part from the layer change and the part from the spacing. The
checker reads the rule from the DEF and not from the shapes, so an off-rule
wire that happens to have wide spacing still counts. The rule has no vias of
its own, so vias are not counted. None of the four layouts uses ``VIRTUAL``,
``MASK`` or ``TAPERRULE``, which only the small cases try, or ``STYLE``,
which no case tries. Nothing was changed in the ECO scripts, and both
releases still carry the two ``clk_reg`` nets off the rule.
