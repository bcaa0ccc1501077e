Grade 02: the 1.2 RTL synthesized at 11.111 ns on the updated kit
=================================================================

Before any RTL change, the release 1.2 RTL was synthesized at the grade's
period on the grade's run-time copies of the updated kit (no withdrawn
cell, drive-0 variants out of use) and taken through the frozen design's
stages in the released outline (``make grade90-place`` and on, with the
grade's SDC). This measures what re-synthesis alone buys, and gives each
unit its worst path at 90 MHz.

The 1.2 layout timed at 11.111 ns (its own routed wires, the grade's SDC)
reads as the plan expected: every unit misses by 1.12 to 1.25 ns.

==============  =============  =================  =================  ==============================
unit            1.2 layout at  1.2 RTL at 11.111  1.2 RTL at 11.111  worst path, placed
                11.111 ns      ns, placed         ns, routed
==============  =============  =================  =================  ==============================
lane 0          -1.220         +0.533             +0.053             ``step`` to ``product_q``
lane 1          -1.241         +0.411             +0.011             ``step`` to ``product_q``
CORDIC pair     -1.247         +0.635             +0.123             stage to stage
rotation        -1.219         +0.551             +0.165             ``step`` to ``prod0_hi_q``
line of sight   -1.217         +0.750             +0.121             ``stage`` to ``prod_hi_q``
attitude store  -1.200         +0.739             +0.057             ``event_tag`` to
                                                                     ``u_interpolate.first_product``
result buffer   -1.120         +0.421             -0.034             CORDIC latitude sum into the
                                                                     entries
register port   -0.292         +1.962             +0.946             ``cfg_addr`` to ``core_rdata``
==============  =============  =================  =================  ==============================

Slacks in ns at ss, by the flow's own timing (``make grade90-unit-report``;
routed by its extraction). The event buffer's read index into the line of
sight's first stage (``dr_q``) had +0.796 ns placed and +0.496 ns routed.

Synthesis's own layout estimate met 11.111 ns with 7 ps (FLOW-040), as it
met 12.5 ns with 7 ps for the frozen design: it sizes to the clock it is
given, and the cost is area. Against the frozen synthesis at 12.5 ns on the
installed kit:

==============  ================  ================
unit (um2)      frozen, 12.5 ns   1.2 RTL, 11.111
==============  ================  ================
lane 0          43,090            50,186
lane 1          42,327            50,983
CORDIC pair     100,939           107,621
rotation        50,144            55,272
line of sight   45,864            50,273
attitude store  67,101            71,047
result buffer   28,062            31,708
total cells     381,226           421,111
==============  ================  ================

The layout in the released outline: placed +0.411 ns, 44.87% (the placed
band is 39.4 to 43.4%); routed -0.034 ns, hold +0.107 ns at ff, no overflow
and no router violation, 48.62% (643,944 um2), outside 43 to 47%.

So re-synthesis bought the 1.35 ns, and the grade's problem is area. Two
ways to recover area without losing function were tried. The lanes' 0.6 ns
reserve, kept in the synthesis script for a kit update that the frozen
synthesis could not see, is not needed when synthesis reads the updated kit:
without it the lanes came out at 46,542 and 46,545 um2 (9,000 um2 less in
all), and the grade's synthesis sets it to 0. ``repair_timing
-recover_power 100`` on the placed design resized no cell at all: the
synthesized cells on paths with slack were already the smallest.

The RTL changes follow from the routed paths: the lanes' multiply cycle
(record Grade 01), the CORDIC latitude sum into the result buffer (Grade 03)
and the CORDIC angle sums (Grade 04). The attitude store, the line of sight,
the rotation and the event buffer path met the clock in every placement and
route and are left as they are.
