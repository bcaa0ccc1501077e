Kosciusko-GEO verification
==========================

The top-level testbench (``tb/kgeo_tb.sv``, with the random numbers and the
double-precision geometry of ``tb/kgeo_tb_pkg.sv``) drives ``kgeo`` at its
ports only and checks every result, register read and handshake against the
bit-exact reference model. It was written from the specification and the
Kosciusko-GEO interface description by someone other than the RTL's author.
A run is chosen with ``+test=NAME``, and ``design.json`` lists the ten runs
that sign-off executes. Together they simulate about 1 ms and take about one
second in Verilator.

Testbench
---------

``clk_core`` runs at ``+period_ns`` (12.5 ns) and ``clk_reg`` at 40 ns, each
with a phase drawn from the seed. The seed is ``+seed=N`` (0 unless given)
mixed with the run's name, so every run has its own stimulus and repeats
exactly. Inputs change 20% of the core period (10% of the register period)
after a rising edge, and outputs are sampled on the falling edge, so the
order of events inside a time step never matters. Reset pins change away
from both clocks' rising edges.

Every run starts with two pulses of both resets, the second once the
synchronizers have released. We need the second pulse because a flop behind
a clock gate that is off during reset only takes its reset value on a falling
edge of the synchronized reset, and a two-state simulator never sees that
edge in a reset held from time 0.

The bench has four agents that run beside the run's own sequence:

* an event source, which offers queued events no earlier than a given cycle
* an attitude source, which sends five-word samples and can leave random
  gaps in ``att_valid``
* a result sink, which holds ``res_ready`` high, drives it at random with a
  given percentage, or holds it low
* a four-phase register master, which serves one access at a time and
  checks the read data it gets back

Each accepted event enters a scoreboard with its expected result. Where a
sample is being written while the event may be looked up, every attitude
state that the lookup may legally see is expected, because the specification
lets a sample take up to 512 cycles to take effect. The bench offers events
only on table words that it has loaded, since the tables have no reset value.

These checks run on every clock edge in every run:

========================  ====================================================
item                      check
========================  ====================================================
result link               results in order and equal to the model, none
                          without an event outstanding, ``res_valid`` and
                          ``res_data`` held until the transfer, no unknown
                          bits
``ev_ready``              high whenever fewer than eight events are in the
                          block, and no event accepted with sixteen in it
``att_ready``             high within 512 cycles of the last sample and for
                          every word beyond the fifth
core reset                link readies and ``res_valid`` low during the
                          reset and its synchronizer, ``ev_ready`` and
                          ``att_ready`` high at the third ``clk_core`` edge
                          after release, none of them ever unknown
``reg_ack``               low at every ``clk_reg`` edge while either reset is
                          asserted, rises only on a request, held until
                          ``reg_req`` falls, never unknown
``reg_rdata``             steady while ``reg_ack`` is high, 0 after a write,
                          and for a read the model's value at the start or
                          the end of the access (or the value before a sample
                          that is still being written)
access time               at most 12 ``clk_reg`` cycles from ``reg_req``, or
                          from the third ``clk_reg`` edge after the later
                          reset pin rises when a reset has just ended
========================  ====================================================

A run passes when its last line is ``BENCH PASS``, which it prints only if
no check failed and at least one result came back. A watchdog ends a run
after 1 ms of simulated time with ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - drives
     - checks
   * - ``workload``
     - 120 events offered back to back, then 100 events at the block's rate
       (20 to 28 cycles apart) with ``res_ready`` high and register reads in
       between, with a sample every 700 cycles or so
     - ``FIGURE cycles_per_event`` at most 20 over the sustained stream and
       ``FIGURE latency_cycles`` at most 110. Its activity gives the power
       figure.
   * - ``burst``
     - four bursts of 8 to 14 events, bursts under random back-pressure (40%
       and 10% ready), then 20 events with ``res_ready`` held low
     - queued latency at most ``105 + 20 * (events ahead)``, exactly sixteen
       events accepted with ``res_ready`` low, no event kept waiting while
       the block has room
   * - ``tables``
     - power-up values of every register and of unmapped addresses, writes of
       every register with bits beyond its width, a table region loaded and
       then rewritten while events use another, the attitude window
     - readback of every register and table word, window words, results
       during the loads
   * - ``reset_core``
     - two core resets in mid-traffic (160 ns, then up to 300 ns), a knot
       write held across the first, a read in the first ``clk_reg`` cycle
       after the second, an event and a sample waiting during each
     - link outputs during and after reset, reset values, tables and
       attitude memories kept, the held write served
   * - ``reset_reg``
     - nine register-port resets alone during traffic, with the master
       holding its write across the reset, dropping it, or idle and reading
       at once afterwards
     - events and samples undisturbed, each write whole or not at all, a
       held write served once
   * - ``reset_both``
     - both resets together at 160 ns, twice from traffic and then once in
       each of 48 ``clk_core`` cycles of a table write or read
     - each write whole or not at all, every table word intact, events
       solved again afterwards
   * - ``attitude``
     - events with no sample held, samples of opposite sign, gaps, rejected
       samples (off the grid,
       repeated, older, four and six words), a restart, a long outage, a
       stopped and a late stream, jumps of 255 and 256 periods during
       lookups, a wrap past 2**22 - 1, a gap of 1,027 periods
     - status bits and results, ``STATUS``, ``ATT_NEWEST``,
       ``ATT_DROPPED`` and the attitude window
   * - ``geometry``
     - satellite at 0, 90 E, 180 and 90 W, a tilted and a reversed
       boresight, events inside the disc, on the grid's edges and corners,
       at the limb and just beyond it
     - ``FIGURE position_error_m`` at most 150 m against double precision
       on its rays within 6 degrees of nadir, limb and off-Earth bits, limb rays and the
       largest discriminants in both lanes
   * - ``saturation``
     - three optics, three satellite positions (beyond the wrap of ``Cn``,
       geostationary, at the centre) and a zero direction, height scale 255
     - bit-exact results at the ends of the word ranges
   * - ``overflow``
     - quaternions of length 2, a saturated line of sight and an alignment
       that saturates the composition
     - bit-exact results where the 48-bit accumulators wrap

Reference model
---------------

``model/kgeo_model_pkg.sv`` holds the arithmetic of the specification as
plain integer functions (``asr``, ``sat24``, the composition, interpolation,
line of sight, rotation, lane and CORDIC pair) and the class ``kgeo_model``,
which keeps the register map, the tables and the attitude store. Every table
word carries a flag that says whether it has been written. The attitude
state (``kgeo_att_state``) can be copied, so the bench keeps the states before,
during and after each sample write. ``event_result`` gives the 96-bit record
of an event bit for bit. The geometry run also checks the arithmetic itself
against the exact geometry of ``tb/kgeo_tb_pkg.sv``.

Running the testbench
---------------------

Sign-off builds the testbench in Verilator and runs every entry of
``design.json``::

    signoff run signoff/kgeo.toml --only design,bench

The logs are in ``build/signoff/kgeo/bench``. CI runs the same check with
coverage and mutants (``make ci-signoff``). The team's simulator, named in
``tools/README.rst``, runs one run in four states through
``tools/simulate.sh kgeo_tb FILE_LIST LOG +test=NAME``. The file list holds
the files of ``design.json``, the kit's models of the three memories and of
``sky130_fd_sc_hd`` (``primitives.v`` and ``sky130_fd_sc_hd.v``), the model
and the two testbench files.

The other testbenches serve the project's own checks. ``tb/xstate_tb.sv``
runs the four-state reset check (``make check-xstate``) and
``tb/scan_shift_tb.sv`` shifts every chain (``make check-scan``).
``tb/unit`` holds the unit testbenches written with the RTL, which neither
CI nor sign-off runs, except ``tb/unit/memclk_tb.sv`` of release 1.1
(Release 1.1).

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, with a fixed draw, and counts one as caught when a run fails
or hangs. A mutant that only changes a memory's idle pins, reads that no
output uses, the order of words or scan mode is set aside and drawn again.

=========================  ==============  ==============  ===========
draw                       before          after           bar
=========================  ==============  ==============  ===========
all modules                29 of 30        29 of 30        26 of 30
control logic              17 of 20        17 of 20        14 of 20
=========================  ==============  ==============  ===========

Four mutants survived the last run, and they survive unchanged. Each was
simulated beside the real RTL through all ten runs with five seeds, with
every output compared in every cycle. Mutants 105, 106 and 108 changed no
output, and mutant 3 changed only the cycle of ``reg_ack``.

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 16 40 8

   * - number
     - module
     - file and line
     - change
     - test or reason
     - status
   * - 3
     - ``kgeo_register_port``
     - ``rtl/kgeo_register_port.sv:68``
     - ``running`` is never reset
     - A request waiting as the port leaves reset is taken one ``clk_reg``
       edge sooner, so ``reg_ack`` rises one or two cycles earlier with the
       same data. The interface bounds an access from that cycle but fixes
       no earliest edge, so both timings are correct and no test of the
       interface can tell them apart.
     - survives, listed
   * - 105
     - ``kgeo_solver_lane``
     - ``rtl/kgeo_solver_lane.sv:382``
     - ``|running`` stuck at 1 in ``control_enable``
     - The lane's control registers are clocked while it is idle. Only the
       two program-cycle counters then change, and every use of a counter
       is qualified by its slot's running bit, which stays low until a start
       reloads the counter to 1. The gate only saves power.
     - survives, listed
   * - 106
     - ``kgeo_line_of_sight``
     - ``rtl/kgeo_line_of_sight.sv:126``
     - ``tbl_flight == 3'b000`` stuck at 1 in ``tbl_pending``
     - A table access is granted again while it is in flight, so the same
       word is read or written twice more with the same address and data,
       in cycles that no event read uses. The extra acknowledges arrive
       after the configuration unit has dropped ``tbl_req`` and are ignored,
       and the register handshake cannot start the next access that soon.
     - survives, listed
   * - 108
     - ``kgeo_attitude_store``
     - ``rtl/kgeo_attitude_store.sv:596``
     - bit 0 of the ``WINDOW_WAIT`` label inverted for ``window_count``
     - The count is cleared in the idle state and held in the wait state
       instead of cleared there. A window read always passes through the
       idle state before it waits, so every read starts with the count at 0
       and ``win_ack`` comes in the same cycle.
     - survives, listed

Release 1.1
-----------

The locked testbench and model are unchanged, and the release 1.1 RTL runs
them as ``design_memclk.json`` lists them. Sign-off of release 1.1 ran the
ten runs on the 1.1 RTL (bench, 14 of 14) and on its synthesized and routed
netlists from three random starts and from all ones (gatesim, 20 of 20). The
testbench holds ``scan_mode`` low, so it sees the memory clock gates only as
enables. The mutant draw on the 1.1 RTL caught 29 of 30 and 17 of 20, and
the four survivors are the four above, at the same lines of the patched
copy, one line lower in ``kgeo_line_of_sight`` and ``kgeo_attitude_store``.
One drawn mutant inverts ``csb_q`` in a gate's enable, and the ``reset_reg``
run catches it.

Memory clock gates
~~~~~~~~~~~~~~~~~~

``tb/unit/memclk_tb.sv`` tests the gated memory path: the three 1.1
wrappers and the core reset synchronizer, with the kit's memory and cell
models, on one ``clk_core`` at 80 MHz. It was written from the
specification by someone other than the RTL's author. The bench keeps a
model of every memory's contents, checks every read three cycles after its
request, and counts the edges at each macro's ``clk0`` in every cycle,
against one edge for a cycle in which the macro samples an active chip
select and none otherwise. ``make memclk-bench`` runs it in the team's
simulator in four states in about a second, and CI and ``make signoff`` run
it.

======================================  =================  ==============
scenario                                reads checked      writes
======================================  =================  ==============
first cycle after reset                 3                  3
table fill, every word back to back     0                  1,792
back-to-back reads                      192                0
write then read in the next cycle       144                144
write, 1 to 8 idle cycles, read         72                 72
table loads during reads                5,236              3,386
reset in traffic                        126                96
first cycle after reset in traffic      241                199
scan shift and capture, ordered exit    1,792              0
scan exit with an active write left     1,792              0
traffic after scan                      467                383
======================================  =================  ==============

Scan shift is emulated by forcing the request registers and both reset
synchronizer stages to random values, active chip select and write enable
among them, with clock pulses at 20 MHz, and capture by releasing them with
random requests at the inputs. The bench then leaves scan mode in the
specification's order (Memory clock gates, Leaving scan mode) and reads
every word back. It also checks that idle cycles hold the last word read.

Three design faults show that the bench catches what it is meant to. Each
is a patch on the 1.1 RTL copy in ``tests/faults``, and
``signoff/kgeo_memclk.toml`` plants each as a ``[[fault]]`` whose command is
``make memclk-bench``:

==============================  ========================================================
fault                           first failure
==============================  ========================================================
enable stuck at 0               ``first cycle after reset: kgeo_sram_32x512 clk0 gave 0
                                edges in cycle 22, expected 1``
enable one cycle late           the same, then the read of that word returns unknown
gate open in scan mode          ``scan shift and capture: kgeo_sram_32x512 clk0 gave 1
                                edges in cycle 5524, expected 0``
==============================  ========================================================

With the edge checks taken out in a scratch copy, the open gate was still
caught by the read-back alone (38 corrupted words). A scratch copy that let
``scan_mode`` fall before the reset also failed. Neither copy is kept.

The memory-driver check learns the gates with ``--gated-clock``: each
``clk0`` must come from a Liberty clock gate on ``clk_core`` whose test input
is tied low and whose enable is a two-input NOR of the flop that drives
``csb0`` and of ``scan_mode``. Three bad netlists in ``tests/cases`` fail it
(an ungated or wrongly clocked memory, a test input on ``scan_en`` or tied
high, and enables of the wrong function or from the wrong flop).

These are not covered, and stand as listed weaknesses:

* The wrappers have no ``scan_en``, so the first step of the exit order is
  not exercised, and the scan chains themselves are emulated by force, not
  simulated.
* The bench runs the RTL with zero-delay request registers and one seed.
  It does not run on a netlist, in Verilator, or from a random start.
* The entry into scan mode (stopped clock or held reset) and the
  ``clk_reg`` step of the exit order are not simulated.
* A ``web_q`` that is not cleared in reset is not detected. It cannot be
  seen at the ports, because ``csb_q`` is cleared.
* The macro is left selected with its clock stopped after every access. The
  kit's model keeps its data then, but no transistor-level run of the macro
  was made (design review, row 33).

Release 1.2
-----------

The locked testbench and model are unchanged, and the release 1.2 RTL runs
them as ``design_deselect.json`` lists them. The testbench holds
``scan_mode`` low and cannot see a macro's sampled chip select, so two
benches of our own cover the memory deselect: a unit bench of the wrappers
and a top-level run on the routed netlist. Both were written from the
specification by someone other than the RTL's author. The figures of this
section come from the runs named in the release 1.2 record.

Memory deselect unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/deselect_tb.sv`` starts from the 1.1 bench and runs the three 1.2
wrappers and the core reset synchronizer with the kit's memory and cell
models. The simulator starts flops and latches unknown, and the kit's
models turn an unknown enable into an edge that samples an inactive
select, which would hide a missing reset term. So the bench deposits a
power-up state that a silicon flop could take and that leaves every macro
unclocked: ``csb_q``, ``web_q`` and ``csb_last`` inactive, both
synchronizer stages released, the gate latches closed and each model's
sampled select active. It flags an unknown on any ``clk0`` from the first
edge, and at every cycle in which a memory's clock is stopped it reads the
sampled select inside the kit's model and requires it inactive, from the
third edge of the power-up reset on.

Two checks of the 1.1 bench are wrong for release 1.2 and change with the
specification (design review, row 34):

* The edge count now expects an edge for each access, one after the last
  access of each run, and one for every edge of the core reset. Each edge
  is counted once, as an access, else an added edge, else a reset edge,
  and the totals must balance for every memory.
* The read data is checked where the unit takes it, three cycles after chip
  select, and must be unknown in the cycle after, as the kit's model drives
  it.

The 1.1 bench itself stays as it is for release 1.1. ``make deselect-bench``
runs the bench with seeds 1 to 5, in about a tenth of a second each, and CI
and ``make signoff`` run it. Seed 1 gives:

===========================================  ==========  ==========  ==========
figure                                       32x512      32x256      8x1024
===========================================  ==========  ==========  ==========
clock edges                                  4,938       4,138       6,458
accesses                                     4,230       3,414       5,745
runs of accesses, each with an added edge    600         620         610
reset edges not counted above                108         104         103
===========================================  ==========  ==========  ==========

The scenarios are the ten of the 1.1 bench and these: isolated reads and
writes, idle cycles, back-to-back runs, a reset asserted at a random phase
in the middle of a run (11 accesses completed as the reset reached the
wrappers in seed 1), and the entry into scan mode with an access on the
last edge before the entry order starts. The exit runs in the 1.2 order
with the request registers, ``csb_last`` and both synchronizer stages left
at random values by the emulated shift. The bench keeps a model of every
memory's contents and compares all 26,880 words against it after each
scenario, so a read or write on an added edge would show.

Six faults show that the bench catches what it is meant to. Each is a patch
on the 1.2 RTL copy in ``tests/faults``, planted by
``signoff/kgeo_deselect.toml`` as a ``[[fault]]`` whose command is ``make
deselect-bench``. Every seed fails on each of them.

==============================  ========================================================
fault                           what the bench reports
==============================  ========================================================
no added edge (1.1 enable)      ``clk0 gave 0 edges, expected 1 (added edge)`` and the
                                macro selected with its clock stopped
reset term left out             ``power-up reset: kgeo_sram_32x512 clk0 gave 0 edges,
                                expected 1 (reset)``
added edge in scan mode         ``clk0 gave 1 edges in scan mode``
enable stuck at 0 (from 1.1)    ``clk0 gave 0 edges, expected 1 (access)``
enable one cycle late (1.1)     ``clk0 gave 1 edges, expected 0 (none)``
gate open in scan mode (1.1)    ``clk0 gave 1 edges in scan mode``
==============================  ========================================================

On a failure, ``make deselect-bench`` prints the bench's failure lines
grouped by kind, so that each fault's own line shows and not only the
power-up lines that three of them share.

Tables through a scan test
~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/gate/scan_tables_tb.sv`` runs a routed netlist with the kit's cell and
memory models, through the block's pins. It loads every word of the eight
memories (1,024 knots, 2,048 height cells and 256 attitude samples through
the register port and the attitude link), reads some back, offers events
back to back, and enters scan mode in the 1.2 order with about 13 events
in flight. It shifts two full loads of every chain plus 200 cycles and
checks that each chain shifts out what went in, captures three times, and
leaves in the 1.2 order. It then reads all 4,096 words back. At the entry,
after the exit and after the readback it also reads each macro's sampled
chip select from the kit's model and requires all eight inactive. ``make
scan-tables`` runs it on the 1.2 layout in about five seconds. Two bad
inputs fail it:

* ``make scan-tables-selftest`` runs it on the routed netlist of release
  1.0 (the ECO onto the kit update), whose memories are clocked through
  shift and capture: 1,654 of 4,096 words change with seed 1, in all eight
  memories (1,114 to 1,677 over seeds 1 to 10).
* ``make scan-tables-selftest-memclk`` runs it on the 1.1 layout, which
  keeps the tables but leaves all eight memories selected at the entry,
  after the exit and after the readback.

The two patterns had to be strong: with one chain load and a few hundred
words, the 1.0 netlist changed only 31 words, because the chains start
unknown and the kit's model ignores writes to an unknown address.

Other checks
~~~~~~~~~~~~

The memory-driver check takes the 1.2 enable with ``--deselect``: the
gate's enable must be one cell whose Liberty function is
``!((a & b & c) | d)``, with ``d`` the ``scan_mode`` port, and ``a``, ``b``
and ``c`` the flop of ``csb0``, a flop without asynchronous controls whose
data is that flop, and the output of the core reset's bypass multiplexer,
whose functional input is a flop without asynchronous controls. The bad
netlist ``tests/cases/macro_drivers_deselect.v`` holds one correct memory
and ten faults (the 1.1 NOR, an and-or without inversion, the reset term
tied, from the asynchronous stage, from the pin or inverted, ``csb_last``
from another memory or missing, the scan term on ``scan_en``, and a
``csb_last`` with a reset), each with its own failure line. The 1.1
netlists fail ``--deselect`` too.

The equivalence checker proves the 1.2 layout equal to the 1.2 RTL (``make
equiv-deselect``) with ``scan_en`` and ``scan_mode`` held low, and finds the
1.1 layout not equal to it (``make equiv-deselect-selftest``). The scan
shift check runs with the new chain report, and the floorplan check holds
the chains to one register of difference.

These are not covered, and stand as listed weaknesses:

* The unit bench runs the RTL of the wrappers with zero-delay cells, from
  one power-up state. The scan chains are emulated by force, the wrappers
  have no ``scan_en``, and there is no ``clk_reg``, so those steps of the
  orders are simulated only in the top-level run.
* The top-level run and the unit bench change ``scan_mode`` only with
  ``clk_core`` stopped. Neither can show the short clock pulse of a badly
  timed change, which zero-delay simulation does not produce (design
  review, row 36).
* The top-level run enters scan mode at a random phase, not with an access
  forced onto the last edge. It keeps ``rst_reg_n`` high throughout and
  misses a stray write of an equal value or to an unknown address.
* The read data after an added edge is checked as unknown only because the
  kit's model makes it so. Nothing here shows what the silicon macro drives
  then, and no unit uses it.
* The memory-driver check does not look at ``csb_last``'s clock, and it
  takes any flop without asynchronous controls on the multiplexer's
  functional input, not only the synchronizer's last stage.
* A ``web_q`` that is not cleared in reset is not detected, as in 1.1.
* Checks of the unit bench that were never seen to fail: added edges
  against runs, an edge passed by a stale ``csb_last``, the missing access
  on the last edge before the entry, and a read that is never compared.

Release 1.3
-----------

Release 1.3 keeps the 1.2 RTL and netlist and changes wires alone, so the
locked testbench, the memory deselect bench and its six faults run as for
1.2, and the gate-level runs of sign-off use the 1.3 routed netlist. The
checks of our own that are new in 1.3 look at the layout, each with its bad
input:

=================================  ===============================================  ==========================================
check                              what it compares                                 bad input, and how it fails
=================================  ===============================================  ==========================================
``make check-metal-base``          the rebuilt 1.2 layout, and the 1.3 layout,      one filler moved by one site, two
                                   with the digest of the 1.2 release build (die,   truncated DEFs
                                   rows, pins, components, special nets)
``make check-metal-special``       the special nets of 1.3 with those of 1.2        one met4 strap moved by 0.92 um
``make clock-ndr-metal``           every rule net against 1.2: no run off the rule  ``clock_ndr_moved``: another rule net's
                                   over 6 um, no other rule net with new wires      wire moved by 5 nm
``make check-metal-spacing``       every shape of the two nets that claims the      a signal wire 0.40 um from a met4 rule
                                   rule against all other shapes on its layer       wire; a truncated DEF; a missing net
``make metal-gds-diff``            the 1.2 and 1.3 GDS, layer by layer              a poly square added; a missing file or
                                                                                    top cell
``make metal-antenna-selftest``    the stage's own antenna check                    the stage without the antenna cure
                                                                                    stops with 13 nets over the ratio
=================================  ===============================================  ==========================================

``make equiv-metal`` proves the 1.3 routed netlist equal to the 1.2 RTL, and
``make equiv-deselect-selftest`` stands as its bad input. The other checks
run on 1.3 as on 1.2 (four-state, scan shift, memory drivers, memory timing,
scan tables, floorplan, withdrawn cells and the clock report). Figures are
in record Metal 02.

These are not covered, and stand as listed weaknesses:

* The spacing check measures only the two nets. The other 58 rule nets are
  held to their 1.2 wires by the rule comparison, not measured.
* The spacing check treats every shape by its rectangle and Euclidean
  distance. It knows no wide-metal or end-of-line rule of the rule's own,
  which ``CTS_NDR_0`` does not have either.
* The GDS comparison lets li1 change, since each new contact is a via cell
  with an li1 pad. An li1 pad outside a pin would show in the report's li1
  XOR (0 um2 in 1.3) but would not fail the check.

The 90 MHz grade (release 2.0)
------------------------------

The grade carries the 1.2 function with three RTL changes, so its
verification reuses the 1.2 benches and adds one for the lane's new
multiply-accumulate. Figures are from the grade's closed layout in its own
outline (record Grade 08, layout of commit 82daa31).

===========================================  ================================
check                                        result on the grade
===========================================  ================================
locked testbench, RTL (sign-off bench)       14 of 14, 20.00 cycles per
                                             event, 101 cycles
locked testbench, synthesized and routed     20 of 20
netlists (sign-off gatesim)
coverage                                     99.4% lines, 98.8% branches
mutants                                      29 of 30, and 17 of 20 in
                                             control logic
multiply-accumulate unit bench, seeds 1-5    pass, about 111,000 checks a seed
memory deselect unit bench, seeds 1-5        pass on the grade's RTL
faults (sign-off)                            10 of 10 caught
tables through a scan test, routed netlist   SCAN TABLES PASS
four-state reset, scan shift, memory         pass (the enable proved by its
drivers                                      function, ``--deselect-function``)
floorplan, clock report (tree rule within    pass, 43.81% routed, longest run
6 um), memory timing, withdrawn cells        off the rule 2.23 um
latency and throughput from sign-off's       20.00 cycles per event and 101
workload logs, RTL and both netlists         cycles in every run
routed netlist against the grade's RTL       proved, 1,119 of 1,119 compare
(project's prover, ``equiv-grade90``)        points (record Grade 07)
lane multiply-accumulate and CORDIC angle    proved equal to the 1.2 text,
sums against release 1.2                     75 of 75 and 127 of 127 compare
(``grade90-proof-lane``, ``-cordic``)        points, with the differing
                                             registers as wires (record Grade
                                             07)
===========================================  ================================

Multiply-accumulate unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/lane_mac_tb.sv`` drives ``kgeo_lane_mac`` with the kit's cell
models and checks every writeback and every accumulator value against a
result formed with the reference model's own functions (``sext48``,
``asr``, ``sat24``). It was written from the module's interface, by another
author than the RTL. Its cases are random operands over the full range,
every pairing of 0x7FFFFF, 0x800000, 0, 1 and -1 (with -2**23 * -2**23),
subtraction, preloaded 48-bit terms near the wrap, accumulate chains,
dependent products two cycles apart, products every cycle, idle cycles in
which the inputs change, and the shifts 21, 22, 24 and code 3 with
saturation. ``make grade90-lane-mac-bench`` runs seeds 1 to 5.

=================================  =========================================
fault (``tests/faults``)           what the bench reports, seed 1
=================================  =========================================
``lane_mac_dropped_carry``         ``random: writeback -4828934, expected
                                   -4829446``
``lane_mac_misplaced_digit_one``   ``random: writeback -6135627, expected
                                   -6135628``
``lane_mac_subtract_carry_in``     ``random: acc -10128082152444, expected
                                   -10128082152443``
``lane_mac_top_carry``             ``random: writeback -3320793, expected
                                   5067815``
=================================  =========================================

Each fails at all five seeds, and each is a ``[[fault]]`` of
``signoff/kgeo_90.toml``, as are the six memory deselect faults on the
grade's RTL copy.

Other checks
~~~~~~~~~~~~

The memory-driver check gained ``--deselect-function``, because synthesis
builds the 1.2 enable from its own cells rather than the ECO's one
``a31oi_2``. It traces the enable back to flops, ports and the reset source
and compares its truth table with the specified function. Thirteen faulty
enables, a reset bypass on the wrong select and the 1.1 layout fail it. The
clock path from a gate to its memory may now hold an even number of
inverters, as the grade's tree builds it. The clock report checks the
tree's non-default rule with ``scripts/clock_ndr.py``, whose four bad DEFs
fail it.

These are not covered, and stand as listed weaknesses:

* No equivalence run by the project's own prover compares the balanced
  lane or the split CORDIC angles with the 1.2 units. The sign-off command's
  equiv and rtl checks compare the grade's netlists with the grade's RTL,
  and the reference model, through the locked testbench, compares results.
  The split angle sum was compared with the old one for all 2**22 turn
  patterns in the CORDIC's author's own simulation, which is not committed.
* The multiply-accumulate bench cannot show saturation at a shift of 24,
  which no 48-bit sum reaches. The carry-in fault is seen only by the
  accumulator compare.
* Four mutants survive on the grade's RTL, the four listed above: the
  register port's ``running`` never reset (numbered 4 in this draw), the
  lane's ``|running`` stuck at 1 in ``control_enable`` (105, now
  ``kgeo_solver_lane.sv:366``), 106 and 108. None is in a changed unit's new
  logic, and their reasons stand. The grade's run was not simulated beside
  them with every output compared, as the first release's was.

Release 2.1
-----------

Release 2.1 changes one unit of the grade, the CORDIC pair, so its
verification reuses the grade's benches and checks and adds a comparison of
the folded pair with the 2.0 pair. Figures are from the layout of record
Compact 02 and its sign-off run.

===========================================  ================================
check                                        result on release 2.1
===========================================  ================================
locked testbench, RTL (sign-off bench)       14 of 14, 20.00 cycles per
                                             event, 101 cycles, 92.5 m
locked testbench, synthesized and routed     20 of 20
netlists (sign-off gatesim)
coverage                                     99.5% lines, 98.8% branches
mutants                                      29 of 30, and 17 of 20 in
                                             control logic
faults (sign-off)                            12 of 12 caught
folded pair against the 2.0 pair             pass, seeds 1 to 5, about
(``make fold-compare``)                      4,650 results a seed
input spacing assertion in the RTL           runs in every bench run; fails
                                             the locked testbench when set to
                                             11, and the pair bench on inputs
                                             9 cycles apart
every RTL file but the pair the same text    pass, 20 files
as in 2.0 (``compact-check-same-units``)
drop-in comparison with the 1.3 layout       pass, die, 302 pins and their
(``compact-check-dropin``)                   order, 8 memories, 2,465 met4
                                             and met5 shapes and vias
the grade's own checks                       pass, as listed in record
(``make compact-checks``)                    Compact 02
===========================================  ================================

Comparison of the folded pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/cordic_fold_compare_tb.sv`` runs the folded pair and the 2.0 pair
side by side, each from its own random power-up state, on the same inputs.
It was written from the pair's interface and the specification's timing
rule, by another author than the RTL. It checks ``out_valid`` of both pairs
at every edge against the rule (23 cycles, or 24 for an input that meets a
latitude pass at stage 0) and every output field at each ``out_valid``
against the 2.0 pair's for the same event. Its inputs are random words and
the corners: the 180-degree turn (``px`` of -2**23 and -1 among them), the
poles, zero and full-scale inputs in all 27 combinations, and ``py`` sign
changes, spaced 10 cycles or more apart with most gaps of 10, 11 and 12 and
some long idles. Resets through the reset synchronizer fall in every cycle
of both passes, and scan entries and exits in the specification's order, a
shift of random words and ``in_valid`` included, in 23 of the 24 cycles of
an event. A seed of 5,000 events gives about 950 waits, 250 resets and 70
scan entries. ``make fold-compare-selftest`` shows the bench failing on a
pair without the wait, on ``lat`` flipped for one result in 32 while
``out_valid`` is high, and on inputs 9 cycles apart (the RTL's assertion).

These rest on simulation alone, and stand as listed weaknesses:

* The folded pair's equality with the 2.0 pair. Its timing differs by the
  wait, so no compare-point proof applies. The locked testbench, the pair
  comparison and gate-level runs of the locked testbench check it. The rest
  of the RTL is the same text as in 2.0, and the layout is proved equal to
  its own RTL by the sign-off command's equiv and rtl checks and by ``make
  compact-equiv``.
* The pair comparison does not check outputs while ``scan_en`` is high or
  before the first edge that sees a reset, and reaches arbitrary contents
  of the always-clocked control registers only from the random power-up
  state. Its resets always last two edges or more, as the synchronizer
  gives them.

Releases 1.4 and 2.2
--------------------

The locked testbench and model are unchanged, and the RTL of each release
runs them through sign-off. Two faults of the RTL have benches of their own,
each written from the specification by another author than the RTL, run in
CI, and each seen to fail on the release that it mends. The reg_ack bench's
core resets within an access were added afterwards, from the
specification's section Resets as it stands now.

============================  ================================================  =====================================
bench                         what it runs and checks                           before the mend
============================  ================================================  =====================================
``make regack-bench``         the whole block (``tb/unit/regack_reset_tb.sv``)  ``make regack-bench-before``: on the
                              on the 1.4 RTL and both 2.2 RTL copies: a read    1.2 (and 1.3), 2.0 and 2.1 RTL
                              of ``ATT_SLOT`` held at ``reg_ack`` high while    ``reg_ack`` falls off a ``clk_reg``
                              ``rst_core_n`` falls alone, 13 ns after a         edge in every core reset that meets
                              ``clk_reg`` edge and at 26 more phases; every     it high (31, 30 and 30 on seed 1),
                              change of ``reg_ack`` must come at a ``clk_reg``  and the target passes only on that.
                              edge, it must fall on the second edge, stay low   ``make regack-bench-selftest``: a
                              to the end of the reset, and the access held      handshake reset one edge later
                              across the reset must then complete with the      raises ``reg_ack`` at the second
                              reset value; ``rst_core_n`` falling alone at 2    edge, and a reply register cleared
                              ns steps across a read, from just after           by that reset gives 0 with the
                              ``reg_req`` rises to the edge on which            first edge's ``reg_ack``
                              ``reg_ack`` rises, and at 6 random times:
                              ``reg_ack`` may rise only at the first edge
                              after the fall, with the read data of
                              ``ATT_SLOT``, must be low from the third edge,
                              and the held request is served again after the
                              reset; ``rst_reg_n`` alone must clear it at once
``make lane-spacing``         the whole block (``tb/unit/lane_spacing_tb.sv``)  ``make lane-spacing-before``: on the
                              on the three RTL copies, five seeds: events       2.1 RTL the pair's assertion fails 23
                              accepted at 0, 11, 41 and 51, 84 patterns         times at 8 cycles and 4 at 9 on
                              around them, a backlog of 40 events behind        seed 1, while every result is right
                              them and a random stream of 600, every result
                              field against the model; the least spacing of
                              the pair's inputs must be 8
``make fold-compare-regack``  the folded pair of 2.2 against the 2.0 pair as    the comparison's own self-test, as
                              for 2.1, inputs 8 or more cycles apart, with      for 2.1
                              runs of 8 and 9 and the spacing 11 that makes
                              an input wait
============================  ================================================  =====================================

``make lane-start-proof`` (``tb/formal/lane_spacing.sv``) proves by
k-induction that lane starts come at least 8 cycles apart, on the real
dispatcher with two real lanes, those of ``rtl`` and those of the grade:
``head_valid`` is free, ``result_pop`` may pop whenever an event is in
flight, and rays reach the dispatcher 26 cycles after issue, as the front
end's fixed pipeline gives them. A cover reaches starts 8 apart. ``make
lane-start-proof-selftest`` shows the proof failing with the bound raised to
9 (starts 72 and 80), on a lane ready again in its cycle 39 (starts 7
apart), and the cover unreached on a lane also ready in cycle 41. The
clock gates take a behavioural model of the kit's gate cell in the proof,
the front end is a fixed delay there, and resets come only at power-up.

On the case that the fault describes, all three copies start lanes at 29,
40, 72 and 80 and give latencies of 98, 98, 100 and 98 cycles at 80 MHz,
99, 99, 101 and 99 in 2.2's ``kgeo_90`` and 99, 100, 101 and 99 in 2.2's
``kgeo_90_compact``, whose second event waits one cycle at stage 0. With a
backlog the lanes stay 8 cycles apart, and the pair's inputs alternate 8
and 32 cycles apart. The fold comparison passed five seeds of 5,000 events
(seed 1: 1,471 gaps of 8, 965 of 9, 640 of 11 and 577 events that waited).

Each configuration carries the reg_ack fault as a ``[[fault]]``
(``tests/faults/regack_core_reset_clear.patch``, which puts the core reset
back on the clear), and ``kgeo_90_compact_regack`` asks its pair for 9
cycles, which the lane spacing bench must fail. ``make equiv-regack``,
``make equiv-regack90`` and ``make equiv-regack-compact`` prove each layout
equal to its RTL, and each start layout is found not equal to the new RTL
at ``reg_ack``'s clear (``make equiv-regack-selftest``,
``equiv-regack90-selftest`` and ``equiv-regack-compact-selftest``).

These are not covered, and stand as listed weaknesses:

* The locked testbench checks ``reg_ack`` low at every ``clk_reg`` edge of
  either reset. At the first two edges of a core reset alone, the mended
  RTL can hold ``reg_ack`` high, or raise it at the first edge for an
  access that the core answered before the reset. The locked testbench's
  runs pass, so none of them meets either case at an edge that it checks,
  and the reg_ack bench checks both.
* The benches are zero-delay RTL simulations. The third-edge case of a
  reset that falls within a flop's setup time of a ``clk_reg`` edge is not
  simulated, and the new benches do not run on the netlists.
