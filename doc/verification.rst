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
``reg_ack``               low during either reset, rises only on a request,
                          held until ``reg_req`` falls, never unknown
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
       within 6 degrees of nadir, limb and off-Earth bits, limb rays and the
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
CI nor sign-off runs.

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
