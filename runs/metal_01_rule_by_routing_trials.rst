Metal 01: routing the two clk_reg nets again with the rule, first trials
========================================================================

Release 1.3 is to put ``clknet_1_0_0_clk_reg`` and ``clknet_2_0__f_clk_reg``
back on the tree's rule by new wires and vias alone, on the 1.2 layout. In
1.2 they have 277.00 and 81.41 um off the rule (record Clock NDR 01). Both
leave their drivers at the south-west corner of ``u_att_even``. Net
``clknet_1_0_0_clk_reg`` runs 250 um down the 90 um strip between the die's
west edge and the memory, and in 1.2 it hugs the memory's edge on met2.

The trials below start from the 1.2 routed database of the f1cd81a build
(whose routed DEF equals that of a clean build of the 1.2 release commit
d9ba95c byte for byte, and whose base equals the committed digest). Each one
takes the two nets' wires off, routes them again first, and puts the new
nets into the 1.2 DEF with ``scripts/splice_nets.py``. The rule is judged by
``scripts/clock_ndr.py --compare`` against 1.2. No cell is added, moved or
resized in any of them. Trials C and D are ``eco/metal/reroute_trial.tcl``,
run with the commands of ``make metal-trial-held`` and ``make
metal-trial-corridor`` on that build. Trials A and B were the same script
with the differences named in the table.

Results
-------

Off-rule lengths of the two nets, in um:

=====  =======================================  =================  ===============  =========  ==========
trial  held (wires kept) and routing            clknet_1_0_0       clknet_2_0__f    nets with  antenna
                                                off / routed       off / routed     new wires  violations
=====  =======================================  =================  ===============  =========  ==========
1.2    released layout                          277.00 / 286.25    81.41 / 140.00   --         0
A      every other net, as special wires        689.86 / 3,134.51  145.79 / 163.62  2          0
B      clock and memory nets, no constraints    unrouted           unrouted         --         --
C      clock and memory nets, constraints read  97.69 / 432.94     139.18 / 139.18  251        1
D      as C, with a corridor of route guides    160.56 / 366.11    59.67 / 173.62   396        12
=====  =======================================  =================  ===============  =========  ==========

In trial A every other net is held as special wires. The router finds no
room for the rule in the strip, takes ``clknet_1_0_0_clk_reg`` round the
memory (3.1 mm), and still tapers 690 um of it. In trial B only the 3,470
clock and memory nets are held, and the 61,861 plain nets may be moved. The
router loads no constraints, so global routing does not see the two nets as
clocks. They get guides on met1 and met2, and both stop at their sink pins
unrouted (2 opens, "more nets than tracks"). With the constraints read
(trial C) they route on met3 and met4 and the router moves 249 plain nets
out of the way, but it writes most of both nets as ``TAPER``::

   [WARNING DRT-9919] 232.8 um of wire of 2 nets could not keep their non-default rule away from pins and are written as taper.

The route of trial C again runs along the memory's west and south edges,
where the memory's pins and the held memory nets lie. Trial D hands the
router guides (``eco/metal/corridor.txt``) for a met4 column about 25 um
west of the memory and met3 rows below it, chosen from the held nets'
met4 and met3 shapes where a 0.30 um wire with the rule's spacing is clear
of every held net. The router regridded the guides (GRT-1282) and left the
corridor in places, and off-rule wire fell to 220.23 um, against 358.41 um
in 1.2, with runs of 6.15 to 64.62 um. It also left 12 antenna violations,
which were not repaired.

==========================  ==============================================
picture                     what it shows
==========================  ==============================================
``metal_01_1_2.png``        1.2: the two nets (bright) along the memory's
                            west edge, x 45 to 145 um, y 715 to 985 um
``metal_01_corridor.png``   trial D: the two nets in the strip's interior
==========================  ==============================================

.. image:: metal_01_1_2.png
   :width: 250

.. image:: metal_01_corridor.png
   :width: 250

What follows
------------

No trial restores the rule, so release 1.2 stays the released 80 MHz layout
and the item stands in ``signoff/pending`` as ``metal_clock_ndr`` with trial
D's figure. The next trial should draw the corridor on the router's own
gcell grid, so that the guides are kept, and give the rule's spacing to the
held memory nets in the corridor's cells a gcell wide, then repair the
antennas by a jump to met4 near each gate. Not done yet: the ECO stage
(``make metal``), its extraction and timing, the sign-off configuration
``kgeo_metal``, the project's checks on a 1.3 layout, the hand-off views and
the 1.3 release run.

Record Metal 02 followed: the two nets' wires drawn from a route file along
the free met4 columns and met3 rows, which puts them back on the rule.
