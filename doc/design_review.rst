Kosciusko-GEO design review
===========================

The plan was reviewed before any design work by reviewers who had no part in
it and who read only the requirements and the plan. Each worked concrete
cases through the plan and reported only faults that it could show. A second
reading of the plan raised five more cases. The table keeps every finding with
its fix and the test or run that covers it. A later change to the
architecture is reviewed the same way and added here.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With both ports of every memory in use, each macro needs 60 um
       channels on all sides. The rows and channels leave a north band of 127
       to 187 um for 0.45 mm2 of cells (over 100% local density), and the row
       is wider than the core.
     - serious
     - Port 0 only, port 1 tied at the macro. Two rows face a central street
       (upper R0, lower MX) with 40 um channels and an 80 um west strip, each
       region planned at 65% density or less.
     - floorplan check in CI, placement density and congestion (runs/)
   * - 2
     - Three events accepted back to back with ``res_ready`` high. The third
       is valid at cycle 137, and an eight-event burst reaches about 220.
     - serious
     - Back-pressure counts every internal ready. The 110-cycle bound holds
       for events offered at the block's rate, and the queued case is
       specified rather than throttled.
     - workload run (``latency_cycles``), burst run (105 cycles plus 20 per
       event ahead)
   * - 3
     - At 5 m per bit a 24-bit word spans +-41,943 km. A satellite within
       5.9 deg of 0, 90E, 180 or 90W overflows its position.
     - serious
     - 8 m per bit (+-67,108 km).
     - geometry run at 0, 90E, 180 and 90W
   * - 4
     - With the ring full, an event between N and N+1 pairs slot N with a
       sample 255 periods old. After a 300 ms stop only 43 slots are invalid.
     - serious
     - Newest full period, a valid bit per slot and a modular pair test
       (``1 <= N - E <= 254``).
     - attitude run (gap, stopped and late stream)
   * - 5
     - ``rst_core_n`` falls 0.2 ns before an edge during a knot write.
       Asynchronously cleared flops move the macro's inputs inside its setup
       window.
     - serious
     - Memory inputs from flops without asynchronous reset, chip select and
       write enable cleared synchronously.
     - reset_both run (table write cut by reset)
   * - 6
     - 19 products in 6 cycles need about 10 multipliers, against 4,000
       cells.
     - minor
     - The matrix is formed during the line of sight, then 6 products follow
       in 12 cycles.
     - workload latency figure, first synthesis count
   * - 7
     - Port 0 of the attitude memories has register reads but no address.
     - minor
     - Slot-select window at 0x020 to 0x024.
     - tables run (window during traffic)
   * - 8
     - Three Newton steps leave about 5 of 20 dependent operations for the
       rest. A 41-cycle lane gives 20.5 cycles per event.
     - serious
     - Lane program written cycle by cycle in the specification, with two
       neighbouring events overlapped in the multiply-accumulate (II of 40).
     - workload run (``cycles_per_event``)

Cases from a second reading of the plan
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 9
     - One sample with tag bit 30 wrongly set becomes the newest, and every
       good sample after it is dropped for 1,049 s. A 36-minute outage does
       the same.
     - serious
     - After three rejected on-grid samples in a row, each 1024 ticks after
       the previous, the store restarts from the third.
     - attitude run (wrong tag, long outage)
   * - 10
     - q and -q are one attitude. Near 90E a source flips sign between
       samples, and interpolation at w = 512 gives a nearly zero quaternion
       with no status bit.
     - serious
     - The second sample of the pair is negated when the reduced dot product
       is negative. Either sign is accepted on the link.
     - attitude run (sign flip near 90E)
   * - 11
     - The configuration unit's registers clear at slightly different times
       when a reset lands next to an edge. The input flops take a partly
       cleared address and the write enable, so a wrong word is written.
     - serious
     - All logic that feeds memory inputs is reset synchronously, so chip
       select falls on an edge first. The crossing's address and data
       registers have no reset and hold still until ``clk_core`` has seen the
       reset.
     - reset_both run, crossing check of the register port
   * - 12
     - After a gap, the sample written into slot 242 is half written when an
       event of period 754 reads it as valid.
     - serious
     - The target's and the missed slots' valid bits are cleared before the
       first word. The target's bit and the newest period are set after the
       fourth, and a lookup is indivisible.
     - attitude run (lookup during a write after a gap)
   * - 13
     - An event 0.1 ms after sample k reaches the block 0.85 ms before sample
       k+1 exists, so no attitude source can meet the plan's assumption on the
       attitude link.
     - serious
     - The assumption moves to the event link. An event of period E is
       presented only after sample E+1 plus 512 cycles, so the event source
       holds events for just over 1 ms.
     - attitude run (early event gives ``att_fallback``), integration notes

Review of the specification
---------------------------

The specification changes the plan in several places (the attitude store's
restart and fallback rules, the event-link assumption, the lane program, the
front end's fixed cycles), so it was reviewed the same way by one reviewer
who had no part in it and who read only the requirements, the specification
and the interface description.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - An event that reaches the block 20 us after detection finds ``d = 0``
       and falls back. A hold of "just over 1 ms" is also too short when the
       attitude source delivers 50 us late.
     - serious
     - The hold is given as a number, ``1 ms + L + 6.4 us`` (1.057 ms for
       ``L = 50 us``), in the specification and the integration notes. No
       extrapolation was added.
     - attitude run (early event gives ``att_fallback``)
   * - 15
     - A sample onto the newest slot (a gap of 256 periods) is written word
       by word while ``N`` still names it. A fallback lookup between two
       words reads a torn quaternion.
     - serious
     - The store copies the newest sample into registers before the first
       word is written and serves the fallback from that copy.
     - attitude run (gap of 256, lookup during the write)
   * - 16
     - The specification had no floorplan, clock or power-grid section.
     - serious
     - Sections Floorplan, Power grid and Clock structure added, with the
       sizes derived.
     - floorplan check in CI
   * - 17
     - A ray pointing away from the Earth meets the sphere behind the
       satellite and is reported as a position with no status bit.
     - minor
     - ``B >= 0`` sets ``off_earth``.
     - geometry run (rays looking away)
   * - 18
     - "Events ahead" in the queued-latency bound was undefined. Three
       events at cycles 0, 15 and 30 give the third 111 cycles.
     - minor
     - Defined as events accepted earlier whose lane has not started. The
       testbench counts every event accepted and not yet delivered, which is
       looser.
     - burst run
   * - 19
     - With three lanes the front-end limit of two events gives 14 cycles
       per event, not 13.3.
     - minor
     - None, since two lanes are built. The limit would become ``LANES``.
     - first synthesis count
   * - 20
     - The lane program's register table gave ``px``, ``py`` and ``zl`` one
       cycle early.
     - minor
     - Table corrected.
     - lane unit testbench
   * - 21
     - The error budget understated the amplification of ``B``'s
       truncation away from the sub-satellite point.
     - minor
     - Text corrected with the figures against latitude; the geometry run
       holds its own rays within 6 deg of nadir to 150 m.
     - geometry run (``position_error_m``)
   * - 22
     - A replay of three recent samples (periods 99, 100, 101 with
       ``N = 101``) restarted the store and threw the history away.
     - minor
     - Only samples at least 256 periods behind the newest count towards a
       restart, and the rules that end a run are stated.
     - attitude run (wrong tag, replay)
   * - 23
     - Alignment writes during composition, constant writes while events
       flow, slot 255's pair and the satellite radius limit were not stated.
     - minor
     - Stated in the interface description and the specification (stop the
       link first, slot ``k + 1`` modulo 256, radius up to 47,900 km).
     - tables run

Findings of the release 1.1 review
----------------------------------

Rows 24 to 26 come from the reading of the ECO's release run that led to
release 1.1. Rows 27 to 33 come from the review of the memory clock gates'
plan, made the same way as the first review.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - The eight memories take ``clk_core`` on every cycle, and their Liberty
       charges the same ``clk0`` energy selected or not: 13.7 of the 34.8 mW
       that the instances draw in the ECO's release run, for access rates of
       1.4 to 11.3%.
     - minor
     - Release 1.1 gates each memory's clock with a kit clock gate opened by
       the request register's chip select (Memory clock gates).
     - 1.1 sign-off, power; memory clock unit testbench
   * - 25
     - In shift and capture the memories are clocked with whatever the chains
       leave in the request registers, so a scan test writes the tables at
       random. No document said so.
     - minor
     - In release 1.1 the gates stay shut in scan mode, their test input tied
       low. The integration notes state what a scan test does to the tables in
       each release.
     - memory clock unit testbench, scan shift and capture
   * - 26
     - With the enable following the request register alone, a register loaded
       by the last shift with an active write writes at the first edge after
       ``scan_mode`` falls.
     - minor
     - The specification gives the order for leaving scan mode (Leaving scan
       mode), with the core reset low and an edge of each clock before
       ``scan_mode`` falls.
     - memory clock unit testbench, scan exit
   * - 27
     - Leaving scan mode out of order writes up to two words a memory, the
       second one from logic ahead of the wrapper. The text said one.
     - minor
     - Text corrected. The order also stands in the integration notes.
     - memory clock unit testbench, scan exit in order only
   * - 28
     - The first order took only a ``clk_core`` edge, which leaves the shifted
       edge-aligned stage of the ``clk_reg`` reset synchronizer.
     - minor
     - Step 3 takes one rising edge of each clock. The ``clk_reg`` side
       reaches the memories only through the core, which is held in reset.
     - not simulated
   * - 29
     - No order was given for entering scan mode. ``scan_mode`` reaches the
       gates' enables without a register, and a change just before an edge can
       cut a selected memory's clock pulse short.
     - minor
     - Scan mode is entered with ``clk_core`` stopped or with the core reset
       held for two edges.
     - not simulated, an asynchronous event
   * - 30
     - The held read data paragraph gave two cycles of latency where the
       wrappers have three, and left out the attitude store's copy returns.
     - minor
     - Text corrected.
     - memory clock unit testbench, reads checked at three cycles
   * - 31
     - The power table's inputs did not give its totals without the memories'
       leakage.
     - minor
     - The table states that both columns include leakage.
     - 1.1 sign-off, power per memory
   * - 32
     - Clocks and test still said that every gate takes ``scan_en``, and Clock
       structure had the memories on the tree directly.
     - minor
     - Both sections mention the memory gates of release 1.1.
     - —
   * - 33
     - The kit's model keeps the macro selected while its clock is stopped
       after an access. Nothing in the macro's views says what a long stop in
       that state does.
     - closed in 1.2
     - Release 1.2 passes one more edge after each run of accesses and every
       edge of a core reset, so the macro samples an inactive select before
       its clock stops (Memory deselect).
     - deselect unit testbench (sampled select at every stopped cycle, five
       seeds), faults ``memory_deselect_no_added_edge`` and
       ``memory_deselect_no_reset_term``

Findings of the release 1.2 review
----------------------------------

Rows 34 to 38 come from the review of the memory deselect change, made the
same way as the first review before the change was started. The review also
found these sound: no read or write on the added edge, the read data taken
only three cycles after chip select in every unit, the enable paths' slack at
ss, the scan exit with the request registers cleared from the pin, a reset
during an access, and counting the power by runs of accesses.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - An isolated knot read. The added edge samples an inactive select, and
       the kit's model then drives its read data unknown, so the 1.1 unit
       testbench counts an edge where it expects none and an unknown where it
       expects the held word.
     - minor
     - The edge count and the read data check change with the
       specification, the word checked where the unit takes it. The 1.1
       testbench stays as it is for release 1.1.
     - deselect unit testbench (edge balance per memory, read data unknown in
       the cycle after)
   * - 35
     - A knot read is sampled at an edge, and the tester stops ``clk_core``
       low just after it, as the 1.1 entry order allows, then raises
       ``scan_mode``. The added edge never comes, and the macro stays
       selected through the whole test.
     - serious
     - The entry order holds ``rst_core_n`` low for three ``clk_core`` edges
       before the clock stops and ``scan_mode`` rises.
     - deselect unit testbench, case scan entry after an access; top-level
       scan run on the routed 1.2 netlist
   * - 36
     - With the gates held open for the whole core reset, ``scan_mode``
       falling at exit while the reset is held raises all eight enables at
       once, and a change just before an edge gives a runt pulse on the
       memories (row 29). A copy held in reset also draws the memories' full
       clock power.
     - serious
     - ``scan_mode`` changes only while ``clk_core`` is stopped low, the
       reset term comes from the edge-aligned reset, and the power in reset
       is stated in the specification and the integration notes.
     - exit order in the deselect unit testbench and the top-level scan run;
       not simulated with a badly timed change, which zero-delay simulation
       cannot show
   * - 37
     - Registers start unknown in simulation, and the kit's gate and memory
       models turn the unknown enable into an edge that samples the inactive
       select, just as the reset term would. A bench that starts unknown
       cannot see a missing reset term.
     - serious
     - The unit testbench starts from known power-up values that leave a
       macro unclocked, flags an unknown on every memory clock, and checks
       the sampled select during and after the power-up reset.
     - fault ``memory_deselect_no_reset_term`` fails the testbench
   * - 38
     - The seven ``clk_core`` chains hold 1,158 and 1,159 registers, and the
       floorplan check allows one register of difference. Two new registers
       near the same memories going into a chain of 1,159 give 1,161 against
       1,158.
     - minor
     - The shares are fixed first (four chains of 1,160 and three of 1,159),
       then each register goes to the nearest link within them, never at a
       chain's end.
     - floorplan check on the 1.2 layout (chain balance), scan shift check
       with the new chain lengths

Findings of the 90 MHz grade review
-----------------------------------

Rows 39 to 42 come from the review of the plan for the 90 MHz grade
(release 2.0), made before its work began. The review also found these
sound: the throughput at 20 cycles per event, the 11.111 ns crossing bound,
the reset and scan orders (counted in edges), the 1.2 function built into
the RTL, hold, the memory read and gate enable paths at the new period, the
port budgets inside the block and the drop.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 39
     - The locked testbench bounds each event by 105 cycles plus 20 for each
       event ahead, and the measured latency is 100. A grade that adds 6 of
       the 10 cycles that the plan allowed gives 106 cycles and fails the
       bench, though the 110-cycle goal passes.
     - serious
     - At most 5 cycles are added along the event path, and the grade's
       latency table sums to at most 105. The grade adds one, in the result
       buffer.
     - locked testbench on the grade's RTL and netlists (101 cycles, burst
       run bound), the grade's latency table in the specification
   * - 40
     - The memories leave 1,324,339 um2 of the released core, so 47% is
       622,439 um2, and release 1.2 is 2,251 um2 below it. The withdrawn
       cells, the balanced lane loop, added cycles and sizing for speed
       give an estimate of 47.6 to 49.3%.
     - serious
     - The outline is decided at the grade's RTL freeze from the first full
       pass in the released outline: kept if routed utilization lies within
       43 to 47%, else a 2:1 core at 45% of the grade's routed area with the
       same pins in the same order.
     - floorplan check on the grade's first full pass, the outline named at
       the freeze (specification, 90 MHz grade)
   * - 41
     - Every single-cycle path loses 1.348 ns, and every unit is -1.12 to
       -1.25 ns at 90 MHz by the flow's unit slacks after the ECO's repair.
       The plan gave the attitude store no change or cycle and left out the
       event buffer's read index into the line of sight.
     - serious
     - Each unit has its own source of time in the specification, measured
       from a synthesis at 11.111 ns on the updated kit and its placement
       before any RTL change, and any added cycle counts within the five of
       row 39.
     - unit table of the specification (90 MHz grade, where the time comes
       from), record Grade 02 for the unchanged RTL and records Grade 01, 03
       and 04 for the changes
   * - 42
     - A goal on ``die_area_um2`` alone passes a 2,600 x 1,200 um die, which
       does not fit the processor's 2,495.04 x 1,259.36 um place.
     - minor
     - At the grade's freeze the outline is locked as goals on die width and
       height as well as area. The cell ceiling stays at 78,000.
     - the outline named at the grade's freeze; the locked goals follow with
       release 2.0
   * - 43
     - Release 1.3: restoring the wide spacing on about 360 um of wire at
       ``u_att_even``'s south-west corner, where about 350 routed nets share
       a 70 x 85 um box, makes a free router push neighbours, and a pushed
       rule net comes back off the rule. With no cell allowed to move there
       is no fallback.
     - serious
     - Every other clock net and every net on a memory pin keeps its wires,
       the stage fails if any other rule net's wires change, and a round
       limit that runs out is an error. If routing alone cannot restore the
       rule, 1.2 stays released and the item is listed after three attempts.
     - ``make metal`` holds the 3,472 clock and memory nets as special
       wires, draws the two nets from its route file, and fails on a router
       violation left after 64 rounds and, by ``scripts/clock_ndr.py
       --allow-rerouted``, on any other rule net with changed wires (bad
       input ``clock_ndr_moved``); record Metal 02: no other clock net
       rerouted, 2.01 and 2.33 um off the rule at the pins
   * - 44
     - Release 1.3: the frozen check holds each layer in ``layers``
       unchanged, so naming met1 to met4 there fails at once on the new
       wires, and naming them only in the reason leaves met5 unchecked. The
       met4 straps share met4 with signal wires.
     - serious
     - ``layers`` holds met5 and via4 as in 1.2, and the local interconnect
       if the pin vias allow it. A comparison of the special nets of 1.2 and
       1.3 stands in for the met4 grid.
     - ``kgeo_metal`` holds met5 and via4 and keeps the netlist, base
       layers, clock tree, ports, pins, pin order and outline (frozen check
       passed, record Metal 02); ``make check-metal-special`` runs in the
       stage, with its bad input (one met4 strap moved by 0.92 um). li1 is
       not held, since signal nets routed again reach their pins by new
       contacts
   * - 45
     - Release 1.3: the route and ECO stages repair antennas only with
       diodes, which a metal-only change cannot add. About 33 um of met2 on
       the gate side of a memory pin (0.06 um2 of gate in the run-time
       views) breaks the ratio.
     - serious
     - Nets on memory pins keep their wires, the stage checks antennas and
       stops on any violation, and a repair by routing (a jump to a higher
       layer) is written and tried on the 1.2 database first.
     - the stage's router cures antennas with metal bridges alone, and the
       stage stops on any antenna violation and on any cell change. ``make
       metal-antenna-selftest`` runs the stage on the 1.2 database without
       the cure, and it stops with 13 nets over the ratio; with the cure 0
       (record Metal 02)
   * - 46
     - Release 1.3: ``make signoff`` rebuilds 1.2 from synthesis, so a
       changed tool or one different legalization gives a different 1.2,
       against which 1.3 passes the base and netlist checks while its masks
       no longer fit the released base.
     - serious
     - A digest of the base of 1.2 (die and rows, pins, every component with
       fill and taps, special nets) is recorded from the 1.2 release build,
       and the 1.3 stage stops if the rebuild differs.
     - ``make check-metal-base`` against the digest from a clean build of
       d9ba95c, and its bad inputs (one filler moved by one site, two
       truncated DEFs); ``make metal`` runs the check before the stage and
       checks the 1.3 layout's base against the same digest after it

Findings of the area recovery review
------------------------------------

Rows 47 and 48 come from the review of the plan for release 2.1, made
before its work began. The review also found these sound: the outline
figures (569,466 to 622,439 um2 for 43 to 47%), the unit areas, the lane
spacing when the lanes set the pace, resets in mid-pass and the added
latency of a fold. One figure of the plan was corrected: the grade's
own-outline trial with the first pass's scripts routed only 794 um2 smaller,
so the 15,400 um2 of record Grade 08 came from its repair changes, not from
the wider channels.

.. list-table::
   :header-rows: 1
   :widths: 3 32 8 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 47
     - With a backlog, ``res_ready`` low for 200 cycles and both lanes idle,
       a dispatcher that holds an issued event for a result slot starts two
       lanes one or two cycles apart when ``res_ready`` rises, and repeats
       that spacing every 40 cycles. The folded pair has no ready, so the
       second result overwrites the first, and later records carry a
       neighbour's tag. A comparison with well-spaced inputs would not see
       it.
     - serious
     - The slot is reserved at issue, issue is at least 10 cycles apart and
       nothing holds an event after issue but a free lane. A lane is ready
       in its cycle 40 and from cycle 43 on, so lane starts stay at least 8
       apart in every case, and the pair is correct for inputs 6 or more
       apart. The specification gives the proof, and an assertion at the
       pair's input checks the spacing of 8.
     - specification, sections Lane starts and Speed grade in the released
       outline, Input spacing; the assertion in ``kgeo_cordic_pair`` runs in
       every run of the locked testbench and of ``make lane-spacing``, which
       makes the lanes start 8 cycles apart; ``make fold-compare-regack``
       checks ``out_valid`` in every cycle with inputs 8 or more apart
   * - 48
     - A fold by two puts a pass-dependent mux on each shift, a loop-back
       mux and a pass select with about 96 loads per stage into the stage's
       path, about 0.8 to 1.2 ns at ss, where release 2.0 had to find 1.25
       ns in this unit. A register inside a stage costs a cycle per pass,
       and a 3:1 select takes two levels once MUX4 and the wide drive-1 AOI
       and OAI cells are withdrawn.
     - serious
     - The folded stage must close at 11.111 ns at ss with no added cycle.
       The specification derives its path before the fold is chosen, with
       early-decoded, registered and replicated pass selects and a
       registered ``out_valid``, and counts the sizing against the
       recovery. A placed trial comes before the full layout.
     - specification, section Speed grade in the released outline, Choice
       of fold and Stage 0 at the slow corner (one set of stages with fixed
       shifts, one 2:1 mux level at stage 0 only, four select copies);
       record Compact 01 (trial placement); the sign-off slack of
       ``kgeo_90_compact``
   * - 49
     - A core reset alone clears ``reg_ack`` at once, through the
       asynchronous output of the handshake synchronizer, at any phase of
       ``clk_reg``, while the register master, which the core reset leaves
       alone, goes on sampling it. A fall inside the master's setup and hold
       window can leave its flops disagreeing.
     - serious
     - ``reg_ack`` takes its clear from a synchronizer of ``rst_reg_n``
       alone, and a core reset reaches it through the edge-aligned
       handshake reset, on the second ``clk_reg`` edge (releases 1.4 and
       2.2).
     - specification, sections Resets and reg_ack clear; ``make
       regack-bench``, which fails on every earlier release (``make
       regack-bench-before``); the sign-off fault
       ``reg_ack_cleared_by_core_reset``

Checked and found sound
-----------------------

The review found these sound: the pin counts (199 north, 101 west), the
64-bit event word, the attitude addressing and its wrap from slot 255 to 0,
the knot banking with the edge clamp, the register map sizes, the release
order of the two resets on the register port, the port budgets after
uncertainty, the lane's multiply-accumulate in two stages at the slow corner,
two CORDIC rotations per stage, and static IR drop with met5 fed from both
ends. The 0.6 ns reserve for the kit update could not be judged without
Liberty figures.
