Grade 06: first full pass of the 90 MHz grade, and its outline
==============================================================

The grade's frozen RTL (the 1.2 RTL with ``10_solver_lane``,
``50_cordic_pair`` and ``60_result_buffer``) was taken from synthesis to GDS
in the released outline (``make grade90-gds``) and signed off whole
(``signoff run signoff/kgeo_90.toml``, then once more with ``--record`` on
the same layout to write the grade's rows of ``runs/signoff.csv``). The
figures below are those of the ``--record`` run. The layout was built from
the files of commit 3a163b4. Commit 1e4d329 runs the tree stage with the
frozen script and writes the tree's DEF in a stage of its own; rebuilt
there, the tree database, the final DEF and the GDS came out byte-identical,
so the figures stand for 1e4d329.

.. image:: grade_06_first_full_pass.png
   :width: 600
   :alt: the routed grade in the released outline, two rows of memories facing the street

==========================================  ====================================
figure                                      first full pass
==========================================  ====================================
setup at ss, sign-off (flow's own)          +0.133 ns (+0.119 ns)
hold, worst corner (ff)                     +0.105 ns
scan shift setup, hold at ss                +8.911 ns, +0.474 ns
throughput, latency                         20.00 cycles per event, 101 cycles
power on the workload                       75.5 mW, of which 48 mW are the
                                            memories' 6 mW targets, an
                                            estimate
static drop                                 0.26% (4.68 mV), an estimate
synthesized cells, registers                47,013, 8,552
routed utilization in the released outline  48.60% (643,612 um2)
router and DRC violations, LVS              0, 0, clean
coverage, mutants                           99.4% lines, 98.8% branches;
                                            29 of 30 and 17 of 20 caught
faults                                      10 of 10 (six memory deselect,
                                            four multiply-accumulate)
==========================================  ====================================

Failures by class
-----------------

The first run ended in SIGNOFF FAIL with 29 checks passed::

   FAIL  electrical   17 of 19 items passed, 92 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst max_cap31151/A 0.9129 ns (at most 0.75),
                u_line_of_sight.u_knot_ee.u_macro_clock_gate._04_/A 0.9055 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 4 pins over; ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kgeo_90: run once with --record, and commit it
   SIGNOFF FAIL kgeo_90 (not signed off): 29 passed; failed: electrical, record

* Electrical, slew. Four pins at ss, the same in both modes, all on one
  net: from ``_2496_`` at the top through ``max_cap31151`` into the enable
  logic of the ``u_knot_ee`` and ``u_height_lo`` memory clock gates (0.900 to
  0.913 ns against 0.75 ns). The net runs across the street to the line of
  sight's memories, and the flow's own repair, on its own extraction, saw
  no violation there. It stays open for the grade's closure and is listed in
  ``signoff/pending``.
* Record. The grade had no rows in ``runs/signoff.csv``. The second run
  wrote them from the same layout.
* Project's own checks (``make grade90-checks``): the floorplan check fails
  on utilization only (48.60% against 43 to 47%), and the clock report finds
  no net that lost the tree's rule through repair and routing but three runs
  of rule nets off the rule for over 6 um (8.89, 9.25 and 15.84 um, the last
  on ``clknet_5_0_0_clk_reg`` beside ``u_att_even``). The lane and deselect
  benches, withdrawn cells (none), four-state reset on RTL and both
  netlists, scan shift through all eight chains, the memory drivers with the
  1.2 enable proved by its function, memory timing and the scan-table run on
  the routed netlist pass. Both open items are in ``signoff/pending``.

Area by unit
------------

Routed area against release 1.2 (``make grade90-unit-report``; cells that
repair rebuilt or buffered are given their neighbours' unit, fill left out):

===============  =================  =================  ==================
unit             release 1.2 (um2)  1.2 RTL at 11.111  grade (um2)
                                    ns (um2)
===============  =================  =================  ==================
lane 0           59,506             61,841             58,466
lane 1           56,547             65,734             56,762
CORDIC pair      124,402            126,795            133,335
rotation         68,736             70,924             77,666
line of sight    63,727             65,469             67,423
attitude store   89,751             89,771             90,960
result buffer    37,523             41,794             35,020
clock tree       32,788             35,638             37,244
hold buffers     9,387              7,814              8,401
other units,     77,836             78,163             78,337
taps, ports
total            620,203            643,943            643,614
===============  =================  =================  ==================

The balanced lanes came back to the size of the 1.2 lanes, and the CORDIC
change moved part of the latitude sum's cells from the result buffer into
the CORDIC pair. Speed still costs about 23,400 um2 against release 1.2,
in the CORDIC pair, the rotation, the line of sight and the clock tree.

Outline
-------

The released outline leaves 1,324,339 um2 to the cells, and the grade needs
643,612 um2, 48.60%, outside 43 to 47%. So the grade takes a 2:1 core at 45%
of its routed area (specification, Speed grade kgeo_90, Outline):

=====================================  =====================================
step                                   value
=====================================  =====================================
routed cells                           643,612 um2
at 45%                                 1,430,249 um2 for the cells
memories and their keep-outs           1,738,473 um2
core area needed                       3,168,722 um2
height, 2:1, whole rows of 2.72 um     463 rows, 1,259.36 um
width, twice that in sites of 0.46 um  5,476 sites, 2,518.96 um
core                                   2,518.96 x 1,259.36 um (3,172,270 um2)
die, with the released margins         2,539.20 x 1,281.12 um (3,253,021 um2)
=====================================  =====================================

A trial in that outline with the same netlist and scripts (``CORE_WIDTH``
and ``CORE_HEIGHT`` to the frozen floorplan script) routed with no
violation, setup +0.185 ns at ss by the flow, and 44.83% routed (642,818
of 1,433,804 um2); the floorplan check passed in full, pins and order,
memories, channels and street included. The die is 44.16 um wider and
21.76 um taller than the processor's place for one copy, which the
integration notes must carry for release 2.0.

Not run or not checked here: the hand-off views of the grade, equivalence
of the grade's netlists by the project's own prover (sign-off's equiv and
rtl checks passed), the trial outline's sign-off, and metal fill.
