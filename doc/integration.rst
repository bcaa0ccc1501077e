Kosciusko-GEO integration notes
===============================

The processor carries four copies of ``kgeo``, one for each camera. Each copy
solves the events of its own camera and shares no logic, memory, clock or
reset with the others. These notes are for the owner of the processor's top
level. The ports, registers and handshake rules are in the Kosciusko-GEO
interface description, and the arithmetic, resets and physical plan in the
Kosciusko-GEO specification.

Four copies
-----------

Every copy has its own clock, reset, link, register port and scan pins, and
the top level drives each copy's pins itself. Nothing inside one copy depends
on another, so the copies can run from one clock source or from several, be
reset together or one at a time, and be loaded in any order. Software loads
each copy's tables and constants through that copy's register port.

=================================================  ==========================================
item                                               across the four copies
=================================================  ==========================================
layout, netlist and views                          the same for all four, from one layout
``SAT_X``, ``SAT_Y``, ``SAT_Z``                    the same values, since the cameras share
                                                   one satellite
attitude samples on ``att_*``                      the same body attitude stream
``ALIGN_Q0`` to ``ALIGN_Q3``                       each camera's own alignment
``CENTER_COL``, ``CENTER_ROW``, ``PIXEL_SCALE``,   each camera's own optics
``DISTORTION``
knot grid, height map and ``HEIGHT_SCALE``         each camera's own, since both tables are
                                                   indexed by the camera's detector
events on ``ev_*`` and results on ``res_*``        each camera's own
=================================================  ==========================================

The attitude stream can come from one source, but each copy needs a valid
of its own. A copy holds ``att_ready`` low for up to 512 of its core cycles
after each sample, and a valid shared by all four copies would hand a word
twice to a copy whose ready stays high while it waits for the others.

Outline and pins
----------------

The die is 2,495.04 x 1,259.36 um (3,142,154 um2) in the frozen design and in
the ECO. Take the outline from the abstract (``kgeo.lef``). Signal pins are
1 um deep at the die edge, and their order is that of
``constraints/kgeo_pin_order.txt``, which follows the bit order of the
data-handling spine's matching pins. Every bus runs most significant bit
first.

=====  ====  =====  ===========  =====================================================
edge   pins  layer  pitch        ports, in order
=====  ====  =====  ===========  =====================================================
north  199   met2   10.12 um     from west to east, ``att_*`` (35), ``ev_*`` (66) and
                                 ``res_*`` (98), pin centres from x = 49.91 um to
                                 2,435.01 um
west   101   met3   6.12 um      from north to south, ``clk_reg``, ``rst_reg_n`` and
                                 ``reg_*`` (81 in all, y = 1,208.70 to 719.10 um),
                                 ``clk_core`` (y = 601.46 um) and ``rst_core_n``,
                                 then ``scan_*`` (18, y = 154.70 to 50.66 um)
=====  ====  =====  ===========  =====================================================

Each copy is placed with its north edge along the spine, so that its 199
link pins are reached straight from it. The block routes its signals on met1
to met4, and the abstract blocks these four layers over the whole outline.
met5 carries only the supply straps and is free between them.

Power
-----

The supply pins are the block's met5 straps, 3.2 um wide, which run east to
west over the whole die and alternate between VSS and VDD at a 54.4 um pitch.
Their centres lie at y = 38.08 + 54.4 n um for VSS (n = 0 to 22, 23 straps)
and at y = 65.28 + 54.4 n um for VDD (n = 0 to 21, 22 straps). The abstract
also lists the block's met4 straps (1.6 um at a 27.2 um pitch, north to
south) as VDD and VSS shapes, but these lie under the blocked layers and are
reached only through the met5 straps.

The processor's ring or grid must feed every strap at both its west and east
end. The sign-off drop analysis places its sources there (at x = 1.0 and
2,494.04 um), and a strap fed from one end only would drop about four times
as much along its length.

The target for static drop is 3% of 1.8 V (54 mV) on each rail, for the
block and the processor's grid together, since the two drops add. The
block's own share, measured by sign-off from the strap ends, is given below,
so the processor's grid has 2.70 points (48.6 mV) from its supply to the
strap ends of each copy.

==================================  ===============  ===============  ===============  ===============
figure                              frozen design    ECO              release 1.1      release 1.2
==================================  ===============  ===============  ===============  ===============
power on the sustained workload     81.6 mW          82.8 mW          69.9 mW          70.4 mW
of which the memories' Liberty      13.7 mW          13.7 mW          0.8 mW           1.3 mW
drop in the block, worst rail       5.4 mV (0.30%)   5.4 mV (0.30%)   4.4 mV (0.25%)   4.5 mV (0.25%)
left to the processor's grid        48.6 mV (2.70%)  48.6 mV (2.70%)  49.6 mV (2.75%)  49.5 mV (2.75%)
==================================  ===============  ===============  ===============  ===============

All the drop and power figures are estimates. The power and drop analyses
add 6 mW for each of the eight memories, as the block's targets state,
because the memories have typical-only views, so 48 mW of every power
figure is that allowance and does not follow the memories' activity. The
rest comes from Liberty, and glitch power is not counted, since the activity
comes from a simulation without cell delays. The four copies draw about
330 mW together in release 1.0 and about 280 mW in releases 1.1 and 1.2.
A release 1.2 copy held in reset draws its memories' full clock power,
about 13.7 mW more than in operation, for as long as the reset lasts.

Clocks and resets
-----------------

=============  ==========  ==================================================
clock          frequency   use
=============  ==========  ==================================================
``clk_core``   80 MHz      every unit but the ``clk_reg`` side of the register
                           port (8,109 registers and the eight memories)
``clk_reg``    25 MHz      ``clk_reg`` side of the register port (86
                           registers), asynchronous to ``clk_core``
=============  ==========  ==================================================

Each clock has its own reset pin, active low, asserted asynchronously and
released through a two-flop synchronizer. Each reset must be held low for at
least 160 ns (four ``clk_reg`` periods) with both clocks running. A core reset
clears the event and result buffers, every event in flight, the
configuration registers and the attitude store's samples, so the attitude
source must send samples again before events can be interpolated. The tables
and memories keep their contents through either reset. While the core is in
reset and until its synchronizer releases, ``ev_ready``, ``att_ready`` and
``res_valid`` are low. The first transfer on each link is accepted at the
third ``clk_core`` edge after ``rst_core_n`` rises, and the register port
leaves reset at the third ``clk_reg`` edge after the later of the two reset
pins rises. Inside the block each reset pin has 12.5 ns to reach its
synchronizers, and in functional operation it needs no timing against
either clock at the top level. ``clk_reg`` may stop between accesses, with
``reg_req`` and ``reg_ack`` low, and the core runs on.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers. The table gives the external share of the period on each port,
for inputs the time from that arrival to the data at the pin and for outputs
the time that the top level needs from the pin to its capturing edge. Every
minimum delay is 0 ns, so data may change from the mean arrival on, but not
before it. Every input is timed with a ``sky130_fd_sc_hd__buf_4`` driver and
every output with a 10 fF load.

=======================================  ========  ===========  ===========
ports                                    clock     functional   shift
=======================================  ========  ===========  ===========
``ev_valid``, ``ev_data``, ``ev_ready``  clk_core  5.0 ns       20 ns
``att_*``                                clk_core  6.5 ns       20 ns
``res_*``                                clk_core  6.0 ns       20 ns
``reg_*``                                clk_reg   18 ns        20 ns
``scan_in[7:1]``, ``scan_out[7:1]``      clk_core  5.0 ns       20 ns
``scan_in[0]``, ``scan_out[0]``          clk_reg   16 ns        20 ns
``scan_en``, ``scan_mode``               both      5.0 and      20 ns
                                                   16 ns
=======================================  ========  ===========  ===========

Every budget applies in both directions of its interface, ready signals
included. The scan pins get 40% of their clock's period in every mode, and in
the shift mode every port gets 40% of the 50 ns period. For example, on the
event link the top level has 5.0 ns from the mean arrival to bring
``ev_data`` to the pin, and the block has the rest of the 12.5 ns period.
On the result link the block delivers ``res_data`` within 6.5 ns and the top
level has the other 6.0 ns.

The mean arrival is the block's own clock insertion, which the timing models
contain. The whole sign-off runs give these figures. The ECO keeps the frozen
clock trees, and its arrivals are somewhat later on the updated kit.

=============  ======  =========  =========  =========
clock          layout  ss         tt         ff
=============  ======  =========  =========  =========
``clk_core``   frozen  3.66 ns    2.05 ns    1.40 ns
``clk_core``   ECO     3.81 ns    2.14 ns    1.45 ns
``clk_core``   1.1     3.81 ns    2.14 ns    1.45 ns
``clk_reg``    frozen  2.14 ns    1.19 ns    0.80 ns
``clk_reg``    ECO     2.21 ns    1.23 ns    0.82 ns
``clk_reg``    1.1     2.24 ns    1.24 ns    0.83 ns
=============  ======  =========  =========  =========

Requirements on the neighbours
------------------------------

The event source must hold each event until the attitude sample after it has
reached the block. An event with period ``E`` (``time_tag[31:10]``) may be
presented only after the last word of the sample with period ``E + 1`` has
been accepted, plus 512 core cycles. With ``L`` the attitude source's delay
from a sample's time to its last word on the link, the event source holds
each event for at least ``1 ms + L + 6.4 us`` after its time tag. We have
taken ``L = 50 us``, which gives a hold of 1.057 ms. The top level still has
to confirm the attitude source's real delay and that the event source holds
every event this long. An event that comes earlier is still solved, with the
``att_fallback`` status bit set.

Software must stop the event link and wait for ``STATUS`` bit 1 low before it
changes a constant. Stop the attitude link and wait 512 ``clk_core`` cycles
before writing ``ALIGN_Q0`` to ``ALIGN_Q3``, since the last sample is
composed up to 512 cycles after its last word. Tables can be loaded while events flow, in regions that no event
in flight uses.

Test
----

Every register of a copy is on one of its eight scan chains. The chains are
stitched by location in the layout, and the ECO keeps the frozen chains.
Release 1.2 adds one register for each memory and stitches each into a
``clk_core`` chain, between two registers of it.

=====  ==========  ========================================  ========================================
chain  clock       flops, releases 1.0 and 1.1               flops, release 1.2
=====  ==========  ========================================  ========================================
0      clk_reg     86                                        86
1-7    clk_core    1,158 or 1,159 each, 8,109 in all          1,159 or 1,160 each, 8,117 in all
=====  ==========  ========================================  ========================================

In functional operation the top level holds ``scan_en`` and ``scan_mode``
low. In the shift mode both clocks run at 20 MHz with ``scan_en`` and
``scan_mode`` high, and both reset pins are held high, because an asserted
reset would clear the chains. A full load of the longest chain takes 1,159
shift cycles in releases 1.0 and 1.1 and 1,160 in release 1.2 (58 us). In
scan mode every internal reset comes straight from its pin, bypassing the
reset synchronizers, so the tester controls the resets directly. Each chain
ends on a flop with an asynchronous reset that is never a synchronizer's
first stage, so ``scan_out`` is known as soon as a reset acts and never comes
from a metastable node.

The memories are no scan elements, and what a scan test does to the tables
depends on the release. In release 1.0 each memory is clocked on every edge
of shift and capture with whatever the chains leave in its request
register, so a scan test writes the tables at random, and software must
load them again afterwards. In releases 1.1 and 1.2 each memory's clock
gate stays shut while ``scan_mode`` is high, and the tables keep their
contents through the test, provided that the tester enters and leaves scan
mode in the order of its release.

Release 1.2 also leaves every memory deselected whenever its clock is
stopped, which needs the clock stopped for every change of ``scan_mode``.
Its order is:

#. To enter, hold ``rst_core_n`` low for at least three ``clk_core``
   edges, stop ``clk_core`` low, and then raise ``scan_mode``.
#. To leave, set ``scan_en`` low with ``scan_mode`` still high, then
   ``rst_core_n`` low.
#. Give at least one rising edge of ``clk_core`` and one of ``clk_reg``.
#. Stop ``clk_core`` low and set ``scan_mode`` low, with ``rst_core_n``
   still low.
#. Start ``clk_core`` again and release the reset as usual, at least
   160 ns after ``scan_mode`` falls.

The release 1.1 order enters with ``clk_core`` stopped, or with
``rst_core_n`` held low for two ``clk_core`` edges, and leaves as above but
with ``scan_mode`` falling while the clock runs. The release 1.2 order also
serves release 1.1. Out of its order, a release 1.1 or 1.2 copy can write up
to two words a memory as it leaves scan mode, a 1.2 copy can leave a memory
selected through the test if its clock stops right after an access, and a
``scan_mode`` change while ``clk_core`` runs can cut a memory's clock pulse
short.

Metal fill and density
----------------------

No metal fill was added to the block, and the density rules were not run on
it. The block's rows carry fill cells only. Metal fill and the density checks
are left to the chip, which must fill and check the block's area with the
rest of the die.

Frozen design and ECO
---------------------

The ECO moves the frozen layout onto the kit update, which withdraws a set of
cells and raises the unit capacitance of met1 to met4 by 15%. Outline, pins
and their order, memories and their placement, clock trees, power grid and
registers are those of the frozen design, and the ECO's netlist is proved
equal to the frozen one register by register. The ECO replaced the 4,980
withdrawn cell instances as follows:

=======================================================  =========
replacement                                              instances
=======================================================  =========
drive-1 AOI or OAI cell to the drive-2 cell              1,333
AOI or OAI cell split into two smaller cells, where the  3,637
inputs behind the new gate had 0.8 ns of setup slack at
ss
three-input XOR or XNOR split into two two-input cells   10
=======================================================  =========

A split puts up to about 0.5 ns at ss on the inputs behind the new gate,
which is why it was used only where the slack allowed it. The splits kept the
routed layout within the 47% utilization bound, which drive-2 cells
everywhere would have exceeded (47.29%).

=============================  ========================  ========================
figure                         frozen design             ECO
=============================  ========================  ========================
kit                            installed                 updated
withdrawn cells                4,980                     0
routed utilization             45.06%                    46.75%
setup slack, ss                +0.759 ns                 +0.380 ns
hold slack, worst corner       +0.124 ns                 +0.133 ns
sign-off                       SIGNOFF PASS              SIGNOFF PASS
=============================  ========================  ========================

Power and drop of both layouts are given in the section Power.

``make handoff`` writes the views of every layout, the frozen ones to
``build/handoff/frozen``, the ECO's to ``build/handoff/eco`` and those of
release 1.1 to ``build/handoff/memclk``. A processor
on the installed kit takes the frozen views. A processor on the updated kit
takes the ECO views for all four copies, since the frozen netlist contains
withdrawn cells. The ECO's models and SPEF were written with the updated
kit's Liberty and extraction rules, so the top level times an ECO copy with
the updated kit's three corners. The views of one layout belong together,
because the SDC files name instances of their own layout's netlist.

Release 1.1
-----------

Release 1.1 stops each memory's clock in the cycles in which it is not
accessed, for about 13 mW less on the sustained workload. It is a functional
ECO on the ECO's routed layout on the updated kit, and is otherwise the
same block: outline, pins and their order, memories, clock trees up to the
memories, registers, scan chains and the power grid are those of the ECO.

Each memory's ``clk0`` now comes from its own clock gate
(``sky130_fd_sc_hd__sdlclkp_1``), which takes the place of the leaf buffer
that drove the pin in release 1.0. A NOR of the request register's chip
select and ``scan_mode`` opens it for exactly the edge at which the memory
samples a read or a write, and its test input is tied low. The memories'
clocks arrive 0.10 to 0.18 ns later at ss and 0.04 to 0.06 ns later at ff
than in the ECO, and the block's clock insertion and port timing are
unchanged within 24 ps.

=============================  ========================  ========================
figure                         ECO                       release 1.1
=============================  ========================  ========================
setup slack, ss                +0.380 ns                 +0.378 ns
hold slack, worst corner       +0.133 ns                 +0.127 ns
power on the workload          82.8 mW                   69.9 mW
drop in the block              5.4 mV (0.30%)            4.4 mV (0.25%)
scan test                      writes the tables         keeps the tables, in the
                                                         order of the section Test
sign-off                       SIGNOFF PASS              SIGNOFF PASS
=============================  ========================  ========================

A processor on the updated kit takes the release 1.1 views,
``build/handoff/memclk``, for all four copies. The ECO's views stay valid
and differ only in the memory clocks, the power and the scan behaviour.
Release 1.1 is built on the updated kit alone, so a processor on the
installed kit still takes the frozen views. The 1.1 models and SPEF were
written with the updated kit's Liberty and rules, as the ECO's were.

Release 1.2
-----------

Release 1.2 leaves every memory deselected whenever its clock is stopped.
In release 1.1 a memory stops with the chip select of its last access
latched, and is never clocked between power-up and its first access,
states that the memory's views do not cover. Release 1.2 is a functional
ECO on the 1.1 routed layout, and is otherwise the same block: outline,
pins and their order, memories, clock trees, the power grid and the
placement of every 1.1 cell but those that repair moved are those of
release 1.1.

Each wrapper gains one scan register, ``csb_last``, which holds the chip
select of the edge before, and the gate's enable becomes
``(~csb_q | ~csb_last | ~rst_sync_n) & ~scan_mode`` in one ``a31oi_2``.
The gate then passes the edge of every access, one edge after the last
access of each run, at which the memory samples an inactive select, and
every edge while the core reset is asserted. No read or write happens on
the added edge. The memories' clocks arrive within 9 ps of release 1.1, and
clock skew and port timing are unchanged within 2 ps.

=============================  ========================  ========================
figure                         release 1.1               release 1.2
=============================  ========================  ========================
setup slack, ss                +0.378 ns                 +0.378 ns
hold slack, worst corner       +0.127 ns                 +0.124 ns
power on the workload          69.9 mW                   70.4 mW
memory clocks held in reset    stopped                   open, about 13.7 mW
drop in the block              4.4 mV (0.25%)            4.5 mV (0.25%)
memory left selected           after every access        never, once a reset has
                                                         been applied
scan test                      keeps the tables, in the  keeps the tables, in the
                               1.1 order (section Test)  1.2 order (section Test)
scan chains                    1,158 or 1,159 (core)     1,159 or 1,160 (core)
sign-off                       SIGNOFF PASS              SIGNOFF PASS
=============================  ========================  ========================

A processor on the updated kit takes the release 1.2 views,
``build/handoff/deselect``, for all four copies. The 1.1 views stay valid
for timing and differ in the power in reset, the scan chains and the scan
order. The tester's chain lengths change, and its scan entry must now hold
``rst_core_n`` low for three ``clk_core`` edges and stop ``clk_core`` for
every change of ``scan_mode`` (section Test). The 1.2 views were written
with the updated kit's Liberty and rules, and ``make check-views`` found them
within 6.7 ps at ss and 2.0 ps at ff.

Release 1.3
-----------

Release 1.3 replaces release 1.2 in place. It puts two ``clk_reg`` tree
nets, ``clknet_1_0_0_clk_reg`` and ``clknet_2_0__f_clk_reg``, back on the
tree's non-default rule by a change of wires and vias alone. In 1.2 they
ran off the rule for 277.00 and 81.41 um, so they coupled to their
neighbours like signal wires. Outline, pins and their order, function,
netlist, memories, clock tree cells, power grid and every cell of 1.2 with
its place stay as they are, so the 1.3 views drop into the processor
wherever the 1.2 views stood.

The masks that change are those of the routing: met1, met2, met3 and met4,
the vias via, via2 and via3, and the contacts (mcon) from li1 to met1. The
li1 mask, via4, met5 and every base layer come out equal to 1.2 in a
layer-by-layer comparison of the two GDS files (``make metal-gds-diff``).
Apart from the two clock nets, the signal nets within the rule's spacing
of their new wires were routed again (about 480 nets, all in the strip
west of ``u_att_even``), and no other clock net and no net on a memory pin
changed.

===============================  ========================  ========================
figure                           release 1.2               release 1.3
===============================  ========================  ========================
the two nets off the rule        277.00 um and 81.41 um    2.01 um and 2.33 um, at
                                                           their pins
their coupling capacitance, ss   44.98 fF and 13.92 fF     25.67 fF and 11.12 fF
setup slack, ss                  +0.378 ns                 +0.378 ns
hold slack, worst corner         +0.124 ns                 +0.122 ns
power on the workload            70.4 mW                   70.4 mW
drop in the block                4.5 mV (0.25%)            4.5 mV (0.25%)
sign-off                         SIGNOFF PASS              SIGNOFF PASS
===============================  ========================  ========================

The ``clk_reg`` tree's insertion delay, its mean over the 86 registers
from the project's clock report, is the same in both modes:

=======  =========  =========  =========
layout   ss         tt         ff
=======  =========  =========  =========
1.2      2.209 ns   1.218 ns   0.815 ns
1.3      2.231 ns   1.224 ns   0.818 ns
=======  =========  =========  =========

The top level should read the 1.3 views, ``build/handoff/metal``, and check
again the timing of the ``reg_`` interface against the ``clk_reg``
arrivals, 22 ps later on average and 28 ps at the latest register at ss,
and its own routing and DRC
over the block's met1 to met4 keep-outs, since the block's routing changed
in the strip west of ``u_att_even``. Its ``clk_core`` arrivals at the ports,
the pins, the power pins and the scan chains are those of 1.2 (inside the
block, ``u_att_even``'s clock comes up to 70 ps later at ss, with its hold
still met), and
the 1.3 LEF abstract and netlists equal the 1.2 ones apart from the order
of the abstract's pin entries. The 1.3 views were written with the updated
kit's Liberty and rules, and ``make check-views`` found them within 6.7 ps
at ss and 2.0 ps at ff.

The 90 MHz grade (release 2.0)
------------------------------

The 90 MHz grade, ``kgeo_90``, runs ``clk_core`` at 11.111 ns for cameras
with higher event rates. It has the function, ports, pin order, register
map, resets and scan orders of release 1.2, memory clock gates and deselect
included, and no result bit changes. It is a new implementation on the
updated kit from synthesis on, not an ECO of the 1.2 layout, so its
netlist, layout and views are its own. The grade's figures come from its
layout built at commit 82daa31 and the sign-off runs on it (records Grade 08
and Grade 09), and the release 1.2 figures from the 1.2 release run.

====================================  ========================  ===========================
figure                                release 1.2               ``kgeo_90``
====================================  ========================  ===========================
``clk_core``                          80 MHz (12.5 ns)          90 MHz (11.111 ns)
events, two lanes at 20 cycles each   4 M events/s              4.5 M events/s
latency of an event alone             98 cycles                 99 cycles
latency, most measured                100 cycles                101 cycles
latency, at most                      105 cycles                102 cycles
die                                   2,495.04 x 1,259.36 um    2,539.20 x 1,281.12 um
power on the workload                 70.4 mW                   74.2 mW
drop in the block, worst rail         4.5 mV (0.25%)            4.6 mV (0.26%)
``clk_core`` scan chains              1,159 or 1,160 flops      1,209 or 1,210 flops
sign-off                              SIGNOFF PASS              SIGNOFF PASS
====================================  ========================  ===========================

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each of the two lanes still starts an event every 40 cycles, so the block
takes 4.5 M events/s at 90 MHz. The result buffer gains an input register,
which adds one cycle from acceptance to ``res_valid``. The sustained
workload measured 20.00 cycles per event and at most 101 cycles of latency
on the RTL and on both netlists of the final layout (record Grade 08), an
event alone takes 99, and the latency table of the
specification (section Speed grade kgeo_90) bounds it at 102 cycles. Both
stay within the 110-cycle bound, and in time the latency is shorter than
in release 1.2 (1.12 us against 1.25 us). An event that queues behind
others waits up to 20 cycles for each one ahead, as before.

Outline and pin positions
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade does not fit the released place. Its first full pass needed
48.60% of the released core, against at most 47% (record Grade 06), so its
outline is a 2:1 core at 45% of its routed area, 2,518.96 x 1,259.36 um
(5,476 sites by 463 rows). The die adds the released margins of 20.24 um
across and 21.76 um up, which gives 2,539.20 x 1,281.12 um (3,253,020 um2).
That is 44.16 um wider and 21.76 um taller than the die of releases 1.0 to
1.2, so the processor's place for each copy that takes the grade must grow
by that much. The floorplan script is that of release 1.x, so the memories
keep their rows and orientations against the outer bands, the extra width
widens the channels between them and the extra height the street.

The pins are the same 300 signal pins on the same edges and layers, at the
same pitch and in the same order (``constraints/kgeo_pin_order.txt``, which
the grade's views carry unchanged). The floorplan places each group against
the core's edges. The ``att_*`` pins start as far from the west edge as
before, the ``res_*`` pins end as far from the east edge and so move east
with it, and the ``ev_*`` pins stay centred between them. On the west edge
the ``reg_*`` group hangs from the top of the core and moves up with it, the
scan pins stay at its bottom, and ``clk_core`` enters at the middle of the
street. The top level must take the positions from the grade's abstract
(``kgeo.lef``), not from the 1.x abstract or the table in section Outline
and pins.

=====  ====  =====  ========  ====================================================
edge   pins  layer  pitch     ports, in order
=====  ====  =====  ========  ====================================================
north  199   met2   10.12 um  from west to east, ``att_*`` (35), ``ev_*`` (66) and
                              ``res_*`` (98), pin centres from
                              x = 49.91 um to 2,479.17 um
west   101   met3   6.12 um   from north to south, ``clk_reg``, ``rst_reg_n`` and
                              ``reg_*`` (81 in all, y = 1,230.46 to
                              740.86 um), ``clk_core``
                              (y = 612.34 um) and ``rst_core_n``, then
                              ``scan_*`` (18, y = 154.70 to
                              50.66 um)
=====  ====  =====  ========  ====================================================

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

``clk_reg`` stays at 25 MHz and the shift mode at 20 MHz. The resets keep
their minimum of 160 ns (four ``clk_reg`` periods), and the scan orders of
release 1.2 apply as they are, since they count clock edges. The port
budgets stay in nanoseconds, from the mean clock arrival, with the same
drivers and loads (``constraints/kgeo_90_func.sdc`` and
``kgeo_90_shift.sdc``), so the top level's share of each port is that of the
table in section Port budgets and the block's share shrinks with the period.
On the event link the top level still has 5.0 ns from the mean arrival to
bring ``ev_data`` to the pin, and the block now has the other 6.111 ns. On
the result link the block delivers ``res_data`` within 5.111 ns and the top
level has the other 6.0 ns. The 5.0 ns of the ``clk_core`` scan pins are now
45% of the period.

Inside the block the paths between ``clk_core`` and ``clk_reg`` and from
each reset pin to its synchronizers are bounded by one core period,
11.111 ns, in place of 12.5 ns. The top level needs no timing on them, as
before, and the models leave these crossings out.

The mean arrival is the grade's own clock insertion, which its models
contain. The clock report of the final layout gives these figures (mean
insertion, with the skew in parentheses). The tree is new, so none of the
1.x figures apply to the grade.

==============  ===================  ===================  ===================
clock           ss                   tt                   ff
==============  ===================  ===================  ===================
``clk_core``    3.949 ns (0.380 ns)  2.206 ns (0.199 ns)  1.490 ns (0.116 ns)
``clk_reg``     2.184 ns (0.106 ns)  1.198 ns (0.054 ns)  0.799 ns (0.034 ns)
==============  ===================  ===================  ===================

Memories and power
~~~~~~~~~~~~~~~~~~

The grade carries the memory clock gates of release 1.1 and the deselect of
release 1.2. Synthesis builds them from the grade's RTL rather than an ECO,
with the same function, so each memory's gate passes only the edges of its
accesses, one edge after each run of them and every edge of a core reset,
and every memory is deselected whenever its clock stops. The tables keep
their contents through a scan test in the 1.2 order (section Test). A copy
held in reset draws its memories' full clock power, as in release 1.2
(13.7 mW at 80 MHz), which rises in proportion to the clock.

The supply pins are met5 straps as before, 3.2 um wide at a 54.4 um pitch,
with centres at y = 38.08 + 54.4 n um for VSS and y = 65.28 + 54.4 n um for
VDD. The taller core holds 23 VSS and
23 VDD straps, which run the full width of the larger die.
The processor's grid must feed each strap at both ends, at x = 1.0 um and
x = 2,538.2 um, where the sign-off drop analysis places its
sources.

==================================  ===============  ==============================================
figure                              release 1.2      ``kgeo_90``
==================================  ===============  ==============================================
power on the sustained workload     70.4 mW          74.2 mW
of which the memories' Liberty      1.3 mW           1.4 mW
drop in the block, worst rail       4.5 mV (0.25%)   4.6 mV (0.26%)
left to the processor's grid        49.5 mV (2.75%)  49.4 mV (2.74%)
==================================  ===============  ==============================================

These figures are estimates on the same terms as those of section Power.
48 mW of the power is the memories' 6 mW allowance, and the rest comes from
Liberty without glitch power. The cells' share rises with the clock and with
the cells that the shorter period added.

What the top level must check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The place of each copy that takes the grade, 44.16 um wider and 21.76 um
  taller, with the pins where the grade's abstract has them.
* The event link's hold. The event source holds each event for at least
  ``1 ms + L`` and 512 core cycles after its time tag (section Requirements
  on the neighbours). At 90 MHz the 512 cycles take 5.7 us, so with
  ``L = 50 us`` the hold is 1.056 ms, within the 1.057 ms of releases 1.0
  to 1.2. The top-level owner still has to confirm the attitude source's
  real delay and that the event source holds every event this long.
* The clock insertion of the grade's tree. The top level must time each
  grade copy with the grade's own models and SDC, whose port budgets count
  from the grade's insertion delay in the table above, and balance its own
  tree to it at 11.111 ns. A processor that mixes grade and 1.2 copies must
  time each with its own views.
* The drop of the processor's grid up to the strap ends of each copy, within
  49.4 mV.
* The latency where the packetizer counts in cycles: 99 cycles for an
  event alone, 101 at the most measured on the workload, where a ray that
  reaches a lane 41 or 42 cycles after the lane's previous start waits for
  cycle 43, and 102 at most.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make handoff-grade90`` writes the grade's views to
``build/handoff/grade90``, and ``make check-views-grade90`` reads them back.
``make handoff`` and ``make check-views`` include them. They are written
from the grade's routed database with the updated kit's Liberty and
extraction rules and the grade's own constraints, and have the names of
section Hand-off views. The SDC files are ``kgeo_func.sdc`` and
``kgeo_shift.sdc`` as before, made from ``constraints/kgeo_90_func.sdc`` and
``kgeo_90_shift.sdc``. Only the folder tells the grade's views from the
1.x views, since the file names are the same. The grade adds two files:

==========================  ================================================
file                        contents
==========================  ================================================
``kgeo.def``                routed layout, with the outline and pins of
                            ``kgeo.lef``
``kgeo_scan_chains.rpt``    the eight scan chains, each a line
                            ``chain N CLOCK LENGTH`` and then its flops from
                            ``scan_in[N]`` to ``scan_out[N]``, named as in
                            ``kgeo.def``
==========================  ================================================

Chain 0 keeps the 86 ``clk_reg`` flops, and chains 1 to 7 hold
1,209 or 1,210 flops each (8,466 in all), so a full
load of the longest chain takes 1,210 shift cycles.

Besides the checks of the 1.x views, ``make check-views-grade90`` holds
``kgeo.def`` to the abstract (outline, pin names, and each signal pin's
layer and position), holds the chain description to the scan flops of
``kgeo.def``, each listed once, and shifts through every chain of ``kgeo.v``
with the lengths of the description. On the final layout the models were
within 6.0 ps of flat timing at ss and 2.2 ps at
ff, against the 10 ps tolerance.

The 90 MHz grade in the released outline (release 2.1)
------------------------------------------------------

Release 2.1 is the 90 MHz grade with the function, ports, register map,
resets, scan orders and targets of release 2.0, built in the released
outline, so a 2.1 copy fits the place of a 1.3 copy. The die is the
released 2,495.04 x 1,259.36 um, the 300 signal pins sit at the 1.x
positions on the same layers in the same order, the memories keep their
places and orientations, and the met4 and met5 grid, supply straps
included, is that of 1.3. ``make compact-check-dropin`` compares the routed
DEF with the 1.3 layout in these and found them equal. The figures come
from the layout of record Compact 02 and its sign-off, and from the clean
``make signoff`` of release 2.1 (record Signoff 08).

====================================  ================  ================  ================
figure                                release 1.3       release 2.0       release 2.1
====================================  ================  ================  ================
``clk_core``                          80 MHz            90 MHz            90 MHz
events, two lanes at 20 cycles each   4 M events/s      4.5 M events/s    4.5 M events/s
latency of an event alone             98 cycles         99 cycles         99 cycles
latency, most measured                100 cycles        101 cycles        101 cycles
latency, at most                      105 cycles        102 cycles        102 cycles
die                                   2,495.04 x        2,539.20 x        2,495.04 x
                                      1,259.36 um       1,281.12 um       1,259.36 um
power on the workload                 70.4 mW           74.2 mW           73.4 mW
drop in the block, worst rail         4.5 mV (0.25%)    4.6 mV (0.26%)    4.6 mV (0.25%)
``clk_core`` scan chains              1,159 or 1,160    1,209 or 1,210    1,174 or 1,175
                                      flops             flops             flops
sign-off                              SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
====================================  ================  ================  ================

How 2.1 differs from 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

* The outline and pins are those of 1.x, not the grade's own larger place,
  so the pin positions of the 1.x table in section Outline and pins hold.
* The CORDIC pair shares its first five stages between the longitude and
  the latitude pass. Every result bit is that of 2.0. The pair gives a
  result 23 cycles after its input, or 24 when the input meets a latitude
  pass at the first stage, which the block's latency bound of 102 cycles
  already covers. The most measured latency is 101 cycles, as in 2.0.
* The netlist, layout, clock tree and views are 2.1's own. The scan chains
  hold 1,174 or 1,175 ``clk_core`` flops (8,221 in all) besides the 86
  ``clk_reg`` flops of chain 0.

What the processor must check again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A processor that swaps a 1.3 copy for a 2.1 copy keeps its place, pins,
supply feeds and routing blockages, and must check again:

* The timing abstract at 11.111 ns. The copy's ``clk_core`` runs at 90 MHz,
  timed with 2.1's own models and SDC. The port budgets are those of the
  grade (section The 90 MHz grade, Clocks and port budgets): on the event
  link the top level still brings ``ev_data`` to the pin within 5.0 ns of
  the mean arrival, and on the result link it has 6.0 ns after the block's
  5.111 ns.
* The clock arrivals at the port registers. The tree is 2.1's own, and its
  mean arrival, which the budgets count from, is later than 1.3's. By the
  sign-off timer (mean over the registers, functional mode):

  ===============  =========  =========  =========
  clock, layout    ss         tt         ff
  ===============  =========  =========  =========
  ``clk_core``     3.818 ns   2.143 ns   1.451 ns
  1.3
  ``clk_core``     4.053 ns   2.271 ns   1.535 ns
  2.1
  ``clk_reg`` 1.3  2.270 ns   1.256 ns   0.840 ns
  ``clk_reg`` 2.1  2.207 ns   1.239 ns   0.840 ns
  ===============  =========  =========  =========

  The ``clk_core`` skew inside the block is 0.507 ns at ss (1.3: 0.424 ns),
  and the port registers' spread 0.210 ns (0.233 ns).
* Power and drop. The workload draws 73.4 mW against 1.3's 70.4 mW, and
  the block's worst rail drops 4.6 mV of the 54 mV, which leaves the
  processor's grid 49.4 mV (2.75%) up to the strap ends, fed at x = 1.0 um
  and x = 2,494.04 um as for 1.3. Both are estimates, as in section Power.
* As for 2.0, the event link's hold at 90 MHz, and the latency where the
  packetizer counts in cycles (99 for an event alone, 101 at the most
  measured, 102 at most).

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

``make handoff-grade90_compact`` writes the views to
``build/handoff/grade90_compact``, and ``make check-views-grade90_compact``
reads them back. ``make handoff`` and ``make check-views`` include them.
They have the names of the 2.0 views, ``kgeo.def`` and
``kgeo_scan_chains.rpt`` included, and only the folder tells them apart.

Releases 1.4 and 2.2
--------------------

Releases 1.4 and 2.2 replace the three layouts that a processor took, each
in place: 1.4 replaces 1.3, and 2.2 replaces 2.0 (``kgeo_90``) and 2.1
(``kgeo_90_compact``). Each is a functional ECO of the layout that it
replaces, with the same die, pins and their order, memories, grid and
clock trees, and with the function, register map and targets of that
layout. One register changes: ``reg_ack`` is cleared by a synchronizer of
``rst_reg_n`` alone, so a core reset alone lowers it on the second
``clk_reg`` edge after ``rst_core_n`` falls (the third when the fall comes
within a flop's setup time of the first edge), and ``reg_ack`` changes only
on ``clk_reg`` edges while the register master runs. In the layouts that
they replace, a core reset lowered ``reg_ack`` at once, at any phase of
``clk_reg``. The figures come from the clean ``make signoff`` of commit
426938a with its release runs (record Sign-off 09).

====================================  ================  ================  ================
figure                                release 1.4       release 2.2,      release 2.2,
                                                        ``kgeo_90``       ``kgeo_90_compact``
====================================  ================  ================  ================
replaces                              1.3               2.0               2.1
``clk_core``                          80 MHz            90 MHz            90 MHz
latency of an event alone             98 cycles         99 cycles         99 cycles
latency, most measured                100 cycles        101 cycles        101 cycles
latency, at most                      105 cycles        102 cycles        102 cycles
power on the workload                 70.4 mW           74.2 mW           73.4 mW
drop in the block, worst rail         4.5 mV (0.25%)    4.6 mV (0.26%)    4.6 mV (0.25%)
``clk_reg`` scan chain (chain 0)      88 flops          88 flops          88 flops
sign-off                              SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
====================================  ================  ================  ================

What the processor must check again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The register master. At the first two ``clk_reg`` edges of a core reset
  alone, ``reg_ack`` can stay high, or rise for an access that the core
  answered before the reset. It changes only on ``clk_reg`` edges. A master
  that is reset with the core must still treat ``reg_ack`` as low once its
  own reset is asserted.
* Scan. Chain 0 holds 88 flops, two more than before: the synchronizer's
  two flops sit just ahead of ``reg_ack``. The tester's chain 0 patterns
  and its shift count change, and ``kgeo_scan_chains.rpt`` in the grades'
  views lists the new order. Chains 1 to 7 are as before.
* Timing. The ``reg_`` interface and the ``clk_reg`` arrivals are to be
  read again from the new models; the ECO moved no cell, and the views
  check found the models within 6.7 ps (1.4), 6.0 ps (2.2, ``kgeo_90``) and 7.9 ps (2.2,
  ``kgeo_90_compact``) at ss and 2.2 ps at ff of flat timing.

The views are in ``build/handoff/regack``, ``build/handoff/grade90_regack``
and ``build/handoff/grade90_compact_regack`` (``make handoff``, read back by
``make check-views``), with the names of the views that they replace.

Estimates
---------

The memories have a typical view only (1.80 V, 25 C), which serves at the
slow and fast corners with derates of 0.90 and 1.10 on its cell delays. These
figures are therefore estimates:

* the timing of every path through a memory, at every corner
* the memories' power, and with it the block's power
* the static drop

Hand-off views
--------------

Each layout's views are written from its routed database and read back by
``make check-views``.

=========================  ===================================================
file                       contents
=========================  ===================================================
``kgeo.gds``               layout with the cells and memories merged in, pin
                           shapes also drawn as metal
``kgeo.lef``               abstract with the outline, pins and blockages
``kgeo.v``                 routed netlist
``kgeo_pg.v``              routed netlist with VDD and VSS
``kgeo_func.sdc``          functional mode, standalone
``kgeo_shift.sdc``         shift mode, standalone
``kgeo_func_nodrive.sdc``  functional mode without its driving cells
``kgeo_<corner>.lib``      timing model of the functional mode for
                           ``ss_100C_1v60``, ``tt_025C_1v80`` and
                           ``ff_n40C_1v95``
``kgeo_<corner>.spef``     parasitics with the maximum, nominal and minimum
                           RC rules
``kgeo_pin_order.txt``     pin order of the north and west edges
``README.txt``             the views' own notes
=========================  ===================================================

The top level must take these points into account when it reads the views:

* The models carry no clock uncertainty, so the top level applies its own.
* The setup and hold constraints of the models include the block's derates
  (0.95 early, 1.05 late), while the clock-to-output and clock tree delays
  include none. The top level's cell derate therefore scales these delays as
  it scales its own cells, and must not be applied to the constraints.
* The ``area`` attribute of the model is the area of the block's cells and
  memories (2,314,775 um2 in the frozen model), not the die area.
* The SDC files source nothing and carry the port budgets against one
  register of the block near the mean clock arrival. The models were written
  with ``kgeo_func_nodrive.sdc``, because the top level times its own
  drivers.
* ``make check-views`` compares the ss and ff models with flat timing of the
  routed netlist and its SPEF at every link, register and scan port, within
  10 ps. In the release build the largest differences were 6.5 ps at ss and
  2.1 ps at ff for the frozen views, and 6.9 ps and 2.0 ps for the ECO's.
  The release 1.1 views were within 6.9 ps at ss and 2.0 ps at ff, and the
  release 1.2 views within 6.7 ps and 2.0 ps. The reset arcs, the crossings between the two clocks inside the block, slews
  other than 0 ns and loads other than 10 fF are not compared.
* Flat timing of ``kgeo.v`` needs the kit's typical views of the three
  memories as well.
