Kosciusko-GEO interface
=======================

This page describes what is seen at the ports and registers of ``kgeo``. The
arithmetic behind the results is in the Kosciusko-GEO specification.

Ports
-----

================  ====  =====  =========  ==================================================
port              dir   width  clock      meaning
================  ====  =====  =========  ==================================================
``clk_core``      in    1                 core clock, 80 MHz
``clk_reg``       in    1                 register port clock, 25 MHz, asynchronous
``rst_core_n``    in    1      async      core reset, active low
``rst_reg_n``     in    1      async      register port reset, active low
``ev_valid``      in    1      clk_core   event offered
``ev_ready``      out   1      clk_core   event buffer has room
``ev_data``       in    64     clk_core   ``{time_tag, row, column, amplitude}``
``att_valid``     in    1      clk_core   attitude word offered
``att_ready``     out   1      clk_core   attitude store takes a word
``att_last``      in    1      clk_core   last (fifth) word of a sample
``att_data``      in    32     clk_core   time tag, then q0 to q3 in Q1.30
``res_valid``     out   1      clk_core   result presented
``res_ready``     in    1      clk_core   result taken
``res_data``      out   96     clk_core   ``{time_tag, latitude, longitude, amplitude, status}``
``reg_req``       in    1      clk_reg    access request, held until ``reg_ack``
``reg_we``        in    1      clk_reg    write when high
``reg_addr``      in    12     clk_reg    word address
``reg_wdata``     in    32     clk_reg    write data
``reg_ack``       out   1      clk_reg    access done, held until ``reg_req`` falls
``reg_rdata``     out   32     clk_reg    read data, valid while ``reg_ack`` is high
``scan_en``       in    1      both       scan shift enable, 0 in functional mode
``scan_mode``     in    1      both       test mode, 0 in functional mode
``scan_in``       in    8      both       chain inputs (chain 0 on clk_reg)
``scan_out``      out   8      both       chain outputs
================  ====  =====  =========  ==================================================

In releases 1.1 and 1.2 ``scan_mode`` also holds every memory's clock
stopped, and the tester must enter and leave scan mode in the order that
the Kosciusko-GEO integration notes give for the release (Test), or a copy
can write words into its tables. In release 1.2 ``scan_mode`` may change
only while ``clk_core`` is stopped low.

Links
-----

The event, attitude and result links transfer a word on every ``clk_core``
edge at which valid and ready are both high. Valid, once raised, stays high
with its data stable until the transfer. Ready may change at any time and
does not wait for valid.

The event buffer holds eight events. ``ev_ready`` is high whenever it has
room and the core is out of reset. ``att_ready`` stays high from a sample's
first word to its ``att_last``. After the ``att_last`` of any sample, dropped
or not, it may be low for up to 512 cycles while the sample is composed and
written. A sample with other than five words is dropped as one sample. The
result buffer holds eight results. Results leave in the order in which their
events were accepted.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block
performs the access in ``clk_core`` and raises ``reg_ack``, with ``reg_rdata``
valid for a read. The master then lowers ``reg_req``, and the block lowers
``reg_ack`` at the first ``clk_reg`` edge at which ``reg_req`` is low. The
next request may be raised once ``reg_ack`` is low. An
access takes at most 12 ``clk_reg`` cycles from ``reg_req`` to ``reg_ack``
while events flow at the block's rate. A request raised as a reset ends is
counted from the cycle in which the port leaves reset, three ``clk_reg`` edges
after the later of the two reset pins rises. Write data is ignored on reads, and
``reg_rdata`` is 0 after a write.

``reg_ack`` changes only on ``clk_reg`` edges, except that ``rst_reg_n``
clears it at once. When ``rst_core_n`` falls alone, ``reg_ack`` can still
rise at the first ``clk_reg`` edge after it, for an access that the core
answered before the reset, with its read data. It falls on the second edge
(the third when the fall comes within a flop's setup time of the first
edge) and stays low until the reset has ended.

Register map
------------

Words are 32 bits. Bits beyond a register's width read as 0 and are ignored
on write. Writes to read-only registers and to unmapped addresses are
acknowledged and have no effect. Unmapped addresses read as 0.

======  ================  ====  ===========  ====================================================
addr    name              type  reset        content
======  ================  ====  ===========  ====================================================
0x000   ``ID``            RO    0x4B470100   block identifier and version
0x001   ``STATUS``        RO    0            bit 0: an attitude sample is held; bit 1: an event
                                             is in flight between the event buffer and the result
                                             link
0x002   ``ATT_NEWEST``    RO    0            time tag of the newest sample (0 when none)
0x003   ``ATT_DROPPED``   RO    0            [15:0] dropped samples, saturating
0x004   ``EVENT_COUNT``   RO    0            results delivered, modulo 2**32
0x008   ``ALIGN_Q0``      RW    0x40000000   camera alignment quaternion, Q1.30
0x009   ``ALIGN_Q1``      RW    0
0x00A   ``ALIGN_Q2``      RW    0
0x00B   ``ALIGN_Q3``      RW    0
0x00C   ``CENTER_COL``    RW    0x8000       [15:0] optical centre column, unsigned Q10.6
0x00D   ``CENTER_ROW``    RW    0x8000       [15:0] optical centre row, unsigned Q10.6
0x00E   ``PIXEL_SCALE``   RW    3779571      [23:0] tangent of one pixel, unsigned, 2**-34
0x00F   ``DISTORTION``    RW    0            [23:0] radial coefficient, Q1.22
0x010   ``SAT_X``         RW    5270521      [23:0] satellite position, 8 m per LSB
0x011   ``SAT_Y``         RW    0            [23:0]
0x012   ``SAT_Z``         RW    0            [23:0]
0x013   ``HEIGHT_SCALE``  RW    10           [7:0] 8 m units per height-map step
0x020   ``ATT_SLOT``      RW    0            [7:0] slot shown in the attitude window
0x021   ``ATT_WORD0``     RO                 composed c0 of slot ``ATT_SLOT``, Q1.30
0x022   ``ATT_WORD1``     RO                 c1
0x023   ``ATT_WORD2``     RO                 c2
0x024   ``ATT_WORD3``     RO                 c3
0x400   ``KNOT``          RW                 0x400 + 32 i + j: ``{dy[15:0], dx[15:0]}`` of knot (i, j)
0x800   ``HEIGHT``        RW                 0x800 + 32 r + c: [7:0] height-map cell (r, c),
                                             r = ``row[9:4]``, c = ``column[9:5]``
======  ================  ====  ===========  ====================================================

Signed registers of 24 bits read back as ``{8'b0, value[23:0]}``. The tables
and the attitude memories have no reset value: they hold whatever was last
written, or are undefined after power-up. The attitude window reads the
memory and does not check the slot's valid bit.

Shared resources
----------------

Requests that can meet on one memory port or register are ordered as below.

========================================  ==========================================================
case                                      outcome
========================================  ==========================================================
table write and event read of the same    the event read takes the port first; the write follows
knot or height cell in one cycle          in the next free cycle. An event sees the old or the new
                                          value by the order in which the two reached the port, so
                                          software loads a region that no event in flight uses.
register read of a table and event read   the event read goes first; the register read waits for a
                                          free cycle and returns the stored value.
attitude window read and event lookup     the lookup's four cycles go first, then the window read.
attitude window read and sample write     served in the order they reach the port; a read of the
                                          slot being written returns the old or the new word.
constant register write and events        a constant is sampled by each unit when it reaches the
                                          event, so an event in flight may see either value.
                                          Stop the event link, wait for ``STATUS`` bit 1 low,
                                          then write constants.
alignment write and sample composition    each alignment word is read as the composition
                                          reaches it, so a sample composed across writes of
                                          ``ALIGN_Q0`` to ``ALIGN_Q3`` mixes old and new words.
                                          The last sample is composed up to 512 cycles after
                                          its last word. Stop the attitude link and wait 512
                                          ``clk_core`` cycles before writing ``ALIGN_Q0`` to
                                          ``ALIGN_Q3``.
sample write and event lookup             the lookup is indivisible; a sample's valid bit and
                                          newest period change only between lookups.
reset during a register access            the access is dropped or completed whole. A master that
                                          saw no ``reg_ack`` retries after reset. A request held
                                          across a reset is served once both resets end.
reset during a table write                the word is written whole or not at all.
========================================  ==========================================================

Reset lengths and timing are in the specification, section Resets.
