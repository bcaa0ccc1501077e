Kosciusko-GEO integration notes
===============================

These notes are for the owner of the processor's top level, which carries four
copies of ``kgeo``, one per camera. The ports, registers and handshake rules
are in the Kosciusko-GEO interface description, and the arithmetic and timing
in the Kosciusko-GEO specification.

Placement in the processor
--------------------------

All of the event, attitude and result link pins sit on the north edge, in the
order of the data-handling spine's matching pins (the block's pin order,
``constraints/kgeo_pin_order.txt``), so the spine can run straight into the
block. The register port, the clocks, the resets and the scan pins sit on the
west edge. Signals route on met1 to met4 inside the block. The block's supply
pins are its met5 straps, which the processor's ring or grid joins at their
west and east ends.

Clocks and resets
-----------------

=============  ==========  =============================================
clock          frequency   use
=============  ==========  =============================================
``clk_core``   80 MHz      every unit but the register port's front end
``clk_reg``    25 MHz      register port, asynchronous to ``clk_core``
=============  ==========  =============================================

Each clock has its own reset pin, asserted asynchronously and released through
a two-flop synchronizer. Each reset must be held for at least 160 ns with both
clocks running. The tables keep their contents through either reset, but the
attitude store forgets its samples on a core reset, so the attitude source
must send samples again before events can be interpolated.

Port budgets
------------

The block's port timing counts from the mean clock arrival at its registers,
so the top level can budget the spine against these numbers directly.

===================  ========  ==========  ================================
ports                clock     budget      meaning
===================  ========  ==========  ================================
``ev_*``             clk_core  5.0 ns      each way, ready included
``att_*``            clk_core  6.5 ns      each way, ready included
``res_*``            clk_core  6.0 ns      each way, ready included
``reg_*``            clk_reg   18 ns       each way
``scan_*``           both      40%         of the period, in every mode
===================  ========  ==========  ================================

Every input is timed with a ``sky130_fd_sc_hd__buf_4`` driver and every output
with a 10 fF load.

Requirements on the neighbours
------------------------------

The event source must hold each event until the attitude sample after it has
reached the block. An event with period ``E`` (``time_tag[31:10]``) may be
presented only after the last word of the sample with period ``E + 1`` has
been accepted, plus 512 core cycles. With an attitude source that delivers a
sample 50 us after its time, that is a hold of 1.057 ms after the event's time
tag. An event that comes earlier is still solved, with the ``att_fallback``
status bit set.

Software must stop the event link and wait for ``STATUS`` bit 1 low before it
changes a constant, and stop the attitude link while it changes the alignment
quaternion. Tables can be loaded while events flow, in regions that no event
in flight uses.

Test
----

In the shift mode both clocks run at 20 MHz with ``scan_en`` and
``scan_mode`` high. There are eight chains: chain 0 holds the ``clk_reg``
domain and chains 1 to 7 share the ``clk_core`` domain. In scan mode every
internal reset comes straight from its pin.
