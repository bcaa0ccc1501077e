Synthesis 01: first count and the number of lanes
==================================================

We synthesized the complete RTL of commit 3eb9b3d ("Add the attitude store")
once for each value of ``LANES`` with ``make synth-lanes``. Each run maps to
sky130hd at ss_100C_1v60 against the functional constraints with ``scan_en``
held at 0, keeps every RTL register under its own name and polarity, and
leaves scan to the layout. The memories count as eight macros and are left
out of every figure below. Cell counts are before scan, taps, clock tree and
repair.

Lane count
----------

=========  ==============  =========  =========================  ===================
``LANES``  standard cells  registers  standard-cell area (um2)   cycles per event
=========  ==============  =========  =========================  ===================
1          38,506          7,409      373,840                    40
2          43,551          8,195      419,128                    20
3          48,579          8,979      462,102                    13.3
=========  ==============  =========  =========================  ===================

A lane adds about 5,040 cells and 44,000 um2. One lane comes nearest the
planned 39,000 cells but gives 40 cycles per event, twice the 20 that the
throughput target allows. Two lanes meet 20 cycles exactly and land 4,551
cells above the plan. Three lanes would put 9,600 cells above it, and the
lane program of the specification already starts a lane every 40 cycles, so
we set ``LANES = 2``, the RTL's default. The locked ceiling of 78,000 cells leaves ample room in every case.

Units at two lanes
------------------

The plan's estimates were made before the RTL. The attitude store, the CORDIC
pair and the result buffer came out larger than planned, and the event
buffer, the line of sight, the register port and the configuration unit
smaller. The total is 2,551 cells above the plan's 41,000.

=========================  ======  ==============  ===========  =================
unit                       plan    standard cells  area (um2)   worst slack (ns)
=========================  ======  ==============  ===========  =================
event buffer               1,200   566             10,884       3.46
attitude store             4,000   6,276           66,282       -1.58
line of sight              8,000   4,391           46,735       -1.54
rotation                   6,000   5,537           50,671       -2.75
dispatcher                         695             11,260       3.19
lane 0                     5,000   5,281           44,449       -2.62
lane 1                     5,000   4,836           41,879       -3.33
CORDIC pair                8,000   11,982          100,944      -3.29
result buffer              600     2,741           28,307       -3.04
register port and config   3,500   1,097           16,391       0.34
reset synchronizers                9               210          10.99
top level                          140             1,116        3.39
total                      41,000  43,551          419,128
=========================  ======  ==============  ===========  =================

The result buffer holds eight 96-bit records and takes the last CORDIC
adder's output straight into its entries, which the estimate of 600 cells did
not allow for.

Setup at 12.5 ns
----------------

The synthesis estimate of the layout, which counts wires over a rough
placement, clock tree depth and port buffers, meets 12.5 ns with 3 ps to
spare. Synthesis spends any spare time on area, so every unit ends close to
zero by this measure. Its latest paths are a CORDIC stage into the side
angle register, the line of sight's products, and the event buffer's read
index into the line of sight's first stage::

   u_cordic/g_first[10].history[4]       -> u_cordic/g_side[3].entry_angle[23]   slack 0.003
   u_line_of_sight/stage[6]              -> u_line_of_sight/prod_lo_q[35]        slack 0.016
   u_event_buffer/read_index[2]          -> u_line_of_sight/dr_q[15]             slack 0.047

The last column of the unit table is the worst endpoint of each unit timed
with ideal clocks, wire loads by fan-out and no sizing or buffering by the
layout. It ranks the units but reads 1.5 to 3.5 ns worse than the estimate.
An earlier trial netlist closed setup at +0.63 ns after placement and repair
(Placement 01, run place_01c), in line with the estimate. By that ranking
the CORDIC pair, the result buffer's input and the lanes' multiply-accumulate
are the deepest logic, followed by the rotation's products.

Lane reserve
------------

The kit update withdraws the cells that the lane compressors use most and
adds 15% to met1 to met4 capacitance, so the plan keeps 0.6 ns of setup slack
on the lane loop. Built to the plain clock, the lanes' latest path had 6 ps of
slack by the estimate. We now build every path between lane registers 0.6 ns
short of the period.

==============================  ==============  ==============
two lanes                       without         with reserve
==============================  ==============  ==============
standard cells                  42,799          43,551
standard-cell area (um2)        413,518         419,128
lane cells (both lanes)         9,526           10,117
lane slack by the estimate      0.006 ns        above 0.6 ns
==============================  ==============  ==============

The reserve costs 591 cells and 4,062 um2 in the lanes.

Checks on the netlist
---------------------

The netlist was proved equal to the RTL with scan held off. A copy with one
NAND gate of the register port turned into a NOR was refused, as it should
be. Our first attempts failed for two reasons. The RTL had changed between a
hand-run synthesis and the reference (through make the netlist is rebuilt
whenever an RTL file changes), and without the resets named the checker could
not relate the registers that have none. The job now holds both resets for
four cycles before it compares.

The early sign-off run passes the constraint checks (lock, sdc, constrained
and exceptions) in both modes on this netlist. The crossing check, run on a
DEF made from it, fails on the reset pins::

   fail reset/rst_core_n: rst_core_n to u_attitude.lookup_early[1]: stage 1 of 2
   (u_attitude.lookup_early[1]) must feed one flip-flop of its own clock and
   nothing else, and feeds u_attitude.clear_left[0] ...

Synthesis builds the scan bypass ``scan_mode ? rst_pin_n : edge_aligned`` of
``kgeo_reset_sync`` as an AOI with a consensus term, so the raw pin still
reaches the synchronous resets when ``scan_mode`` is 0. In a trial copy whose
two bypass multiplexers are kit ``mux2_1`` cells, which synthesis keeps as
they are, all eight crossing items pass. That change to the RTL is still to
be made.

Synthesis also warns that four reads can pass the end of their arrays:
``side_tag``, ``side_amp`` and ``side_status`` of ``kgeo_dispatch`` (six
entries) and ``entry_record`` of ``kgeo_result_buffer`` (seven). Simulation
gives X there and the netlist any value, so these should be bounded in the
RTL before the gate-level runs.

Not checked here: timing with parasitics, hold, and the shift mode beyond its
constraints. Those follow from placement.
