Kosciusko-GEO release notes
===========================

Kosciusko-GEO is released as a set of configurations of one block, each
with its own sign-off configuration. A release adds configurations and
leaves the layouts of the earlier releases as they are. A processor takes
the three layouts of releases 1.4 and 2.2, which replace those of 1.3, 2.0
and 2.1.

=======  =============================  =======================================  ===============================
release  configuration                  sign-off configuration                   built from
=======  =============================  =======================================  ===============================
1.0      frozen design, installed kit   ``signoff/kgeo.toml``                    the RTL at freeze
1.0      ECO onto the kit update        ``signoff/kgeo_eco.toml``                the frozen routed layout
1.1      memory clock gates             ``signoff/kgeo_memclk.toml``             the ECO's routed layout
1.2      memory deselect                ``signoff/kgeo_deselect.toml``           the 1.1 routed layout
1.3      clock rule, metal-only ECO     ``signoff/kgeo_metal.toml``              the 1.2 routed layout
2.0      90 MHz grade                   ``signoff/kgeo_90.toml``                 its own RTL, from synthesis
2.1      90 MHz grade, released         ``signoff/kgeo_90_compact.toml``         the grade's RTL with its CORDIC
         outline                                                                 pair folded, from synthesis
1.4      reg_ack clear, functional ECO  ``signoff/kgeo_regack.toml``             the 1.3 routed layout
2.2      90 MHz grade, reg_ack clear    ``signoff/kgeo_90_regack.toml``          the 2.0 routed layout
2.2      90 MHz grade, released         ``signoff/kgeo_90_compact_regack.toml``  the 2.1 routed layout
         outline, reg_ack clear
=======  =============================  =======================================  ===============================

The figures of a release come from one ``make signoff`` of a clean checkout
of the commit named for them, and from the release runs made with
``--release`` on the same layouts. Each figure below names the record of
that run and the commit that its layouts were built from. The 1.0, 1.1 and
1.2 figures were the same in every later build (records Sign-off 04 to
Sign-off 07 and Grade 09), and the six configurations before 2.1 were the
same again in the release 2.1 build (record Sign-off 08). All seven
configurations ended in SIGNOFF PASS in their release runs, and the
project's own checks passed on all seven layouts.

Targets and results of the earlier releases
-------------------------------------------

The README gives the targets and results of the three layouts that a
processor takes. These are those of the seven earlier layouts, which the
releases keep. The run row names the record in ``runs/`` and the commit
that the layouts were built from, and the latency is the most measured on
the workload (an event alone takes 98 cycles at 80 MHz and 99 in the
grades).

==============================  ==============  ============  ============  ============  ============  ============  ============  ============
target                          limit           frozen        ECO           release 1.1   release 1.2   release 1.3   release 2.0   release 2.1
                                                design                                                                (90 MHz)      (90 MHz)
==============================  ==============  ============  ============  ============  ============  ============  ============  ============
run (commit)                                    signoff_04    signoff_04    signoff_05    signoff_06    signoff_07    grade_08      signoff_08
                                                (0ae8ee4)     (0ae8ee4)     (0131f40)     (5a6ca17)     (8e9eaaf)     (82daa31)     (d60b436)
setup, ss 1.60 V 100 C, 5% OCV  12.5 ns, >= 0   +0.759 ns     +0.380 ns     +0.378 ns     +0.378 ns     +0.378 ns     +0.456 ns at  +0.434 ns at
                                                                                                                      11.111 ns     11.111 ns
hold, slow and fast corners     >= 0            +0.124 ns     +0.133 ns     +0.127 ns     +0.124 ns     +0.122 ns     +0.104 ns     +0.113 ns
scan shift at 20 MHz, setup     >= 0            +9.878 ns     +9.733 ns     +9.740 ns     +9.738 ns     +9.783 ns     +8.161 ns     +8.293 ns
scan shift at 20 MHz, hold      >= 0            +0.124 ns     +0.133 ns     +0.134 ns     +0.133 ns     +0.133 ns     +0.104 ns     +0.113 ns
throughput, cycles per event    <= 20           20.00         20.00         20.00         20.00         20.00         20.00         20.00
latency, most measured          <= 110 cycles   100           100           100           100           100           101           101
position error, geometry run    <= 150 m        92.5 m        92.5 m        92.5 m        92.5 m        92.5 m        92.5 m        92.5 m
(rays within 6 deg of nadir)
static IR drop per rail         <= 3%           0.30%         0.30%         0.25%         0.25%         0.25%         0.26%         0.25%
                                                (5.4 mV)      (5.4 mV)      (4.4 mV)      (4.5 mV)      (4.5 mV)      (4.6 mV)      (4.6 mV)
power, sustained workload       none set        81.6 mW       82.8 mW       69.9 mW       70.4 mW       70.4 mW       74.2 mW       73.4 mW
utilization, routed, 2:1 core   45 +- 2%        45.06%        46.75%        46.80%        46.83%        46.83%        43.81%        45.31%
die area, fixed at RTL freeze   <= 3,142,200    3,142,154     3,142,154     3,142,154     3,142,154     3,142,154     3,253,020     3,142,154
                                um2             um2           um2           um2           um2           um2           um2, own      um2,
                                                                                                                      outline,      released
                                                                                                                      <= 3,253,100  outline
signal layers                   met1 to met4    met1 to met4  met1 to met4  met1 to met4  met1 to met4  met1 to met4  met1 to met4  met1 to met4
withdrawn cells of the update   none in the     4,980         0             0             0             0             0             0
                                ECO             (installed
                                                kit)
layout equal to its reference   proved          —             proved        proved        proved        proved        proved        proved
outline, pins, macros, grid     unchanged       —             unchanged     unchanged     unchanged     unchanged     own outline,  as in 1.3,
                                                                                                                      locked        checked
synthesized cells               <= 117,000      43,285        43,395        43,419        43,427        43,427        47,013        42,864
                                (1.5 x 78,000)
clock skew (sign-off)           none set        0.38 ns       0.42 ns       0.42 ns       0.42 ns       0.42 ns       0.38 ns       0.51 ns
port skew                       none set        0.20 ns       0.23 ns       0.23 ns       0.23 ns       0.23 ns       0.22 ns       0.21 ns
==============================  ==============  ============  ============  ============  ============  ============  ============  ============

Release 1.0
-----------

Release 1.0 (commit 2c90f37) holds the frozen design on the installed kit
and its ECO onto the kit update, each signed off. Its figures come from a
clean build of commit 0ae8ee4 and the release runs on its layouts (record
Sign-off 04). The release commit came after them with documentation and one
further check, but with no change to a layout.

The RTL was frozen at commit 34c7b98, and the outline was fixed at RTL
freeze. Every 1.x layout has a 2,474.8 x 1,237.6 um core in a die of
2,495.04 x 1,259.36 um (3,142,154 um2). The frozen design has 43,285
synthesized cells, and about 60,000 placed with the clock trees, repair and
taps (record Sign-off 04, commit 0ae8ee4).

The kit update withdraws 28 cells and raises the unit capacitance of met1 to
met4 by 15%. The frozen netlist holds 4,980 instances of withdrawn cells,
and the ECO none (withdrawn-cell check, record Sign-off 04, commit 0ae8ee4).
The ECO, like every later one, uses the frozen constraints and leaves the
frozen RTL and scripts as they are. Its layout keeps the outline, pins,
macros and grid of the frozen layout (the sign-off command's frozen check),
and is proved equal to the frozen netlist register by register.

``make gds`` builds the frozen routed layout and its GDS in ``build/flow``.
``make eco-kit`` writes the updated kit to ``build/eco/kit``, and ``make
eco`` runs the ECO's stages on the frozen routed layout and writes its GDS
and synthesized netlist to ``build/eco``. CI builds the kit update and runs
the withdrawn-cell check on it.

Release 1.1
-----------

Release 1.1 (commit 0131f40) leaves release 1.0 unchanged and adds, on the
updated kit, a functional ECO of the ECO's layout that gates the eight
memories' clocks. It draws 12.9 mW less on the sustained workload (69.9 mW
against 82.8 mW, an estimate), and the tables survive a scan test. Its
figures come from the release commit itself (record Sign-off 05, commit
0131f40).

The 1.1 RTL is the frozen RTL with one patch, ``eco/memclk/rtl.patch``.
``make memclk-rtl`` applies it to a copy in ``build/memclk/rtl``, and
``design_memclk.json`` names that copy for the 1.1 configuration alone.
``make memclk`` builds the copy, runs the memory clock ECO's stages from
``eco/memclk`` on the ECO's routed layout, and writes the GDS and the
synthesized netlist to ``build/memclk``.

The layout keeps the outline, pins, macros and grid of the ECO, the
memories' clock branches aside. It is proved equal to the ECO's synthesized
netlist with the same gates. The project's own equivalence check (``make
equiv-memclk``) also proves the routed netlist equal to the 1.1 RTL in full,
with ``scan_en`` and ``scan_mode`` held low. CI runs the unit testbench of
the memory clock gates.

Release 1.2
-----------

Release 1.2 (commit d9ba95c) leaves releases 1.0 and 1.1 unchanged and adds
a functional ECO of the 1.1 layout that leaves every memory deselected
whenever its clock is stopped. It draws 0.5 mW more on the sustained
workload (70.4 mW against 69.9 mW, an estimate). Its figures come from
commit 5a6ca17, which rebuilt all four layouts. The release commit and the
commits between add only documentation and records (record Sign-off 06,
commit 5a6ca17).

The 1.2 RTL is the 1.1 RTL with a second patch, ``eco/deselect/rtl.patch``.
``make deselect-rtl`` applies it after the first to a copy in
``build/deselect/rtl``, which ``design_deselect.json`` names for the 1.2
configuration alone. ``make deselect`` builds the copy, runs the memory
deselect ECO's stages from ``eco/deselect`` on the 1.1 routed layout, and
writes the GDS, the chain report and the synthesized netlist to
``build/deselect``.

The layout keeps the outline, pins, macros and grid of release 1.1, the new
registers' clock pins aside. It is proved equal to the 1.1 synthesized
netlist with the same registers and enables, and ``make equiv-deselect``
proves the routed netlist equal to the 1.2 RTL in full, with ``scan_en`` and
``scan_mode`` held low. CI runs the unit testbench of the memory deselect
with five seeds.

Release 1.3
-----------

Release 1.3 leaves the other releases unchanged and replaces the 1.2 layout
in place. It puts ``clknet_1_0_0_clk_reg`` and ``clknet_2_0__f_clk_reg``, two
``clk_reg`` tree nets that ran off the tree's non-default rule for 277.00
and 81.41 um in 1.2, back on the rule by a metal-only ECO. The netlist, the
RTL (that of 1.2) and every cell of 1.2 with its place are kept, so the
base layers are too. ``make metal`` checks the rebuilt 1.2 base against the
digest of the 1.2 release build (``eco/metal/base_1_2.digest``), draws the
two nets from ``eco/metal/route.txt``, routes the signal nets in their way
again with every clock and memory net held, and checks the result against
1.2 (record Metal 02). Its figures come from the clean ``make signoff`` of
commit 8e9eaaf, which rebuilt all six layouts and reproduced the 1.3 DEF of
record Metal 02 byte for byte (record Sign-off 07). In 1.3 the two nets
are off the rule only at their pins, for 2.01 and 2.33 um, the first net's
coupling capacitance at ss falls from 44.98 to 25.67 fF, and the functional
mode's setup and hold slacks stay within 6 ps of 1.2 at every corner. The
trials before it are in record Metal 01.

The layout keeps the outline, pins, macros, grid, clock tree and all cells
of 1.2. ``kgeo_metal`` holds met5 and via4 and keeps the netlist, base
layers, clock tree, ports, pins, pin order and outline. Since the met4
straps share met4 with signal wires, ``make check-metal-special`` compares
the special nets with 1.2 in their place. ``make metal-gds-diff`` finds
only mcon to met4 changed in the GDS. ``make equiv-metal`` proves the routed
netlist equal to the 1.2 RTL. Sign-off does not judge the rule's spacing,
so ``make check-metal-spacing`` measures it around the two nets.

Release 2.0
-----------

Release 2.0 (commit f1cd81a) leaves releases 1.0 to 1.2 unchanged and adds
the 90 MHz grade ``kgeo_90``. The grade runs ``clk_core`` at 11.111 ns for
4.5 M events/s with the function of release 1.2, as a new implementation on
the updated kit with its own RTL, flow and outline (specification, Speed
grade kgeo_90). The release commit's clean ``make signoff`` rebuilt all five
layouts, and the commits after it add only documentation and records
(record Grade 09, commit f1cd81a). The grade's own figures come from its
layout built at commit 82daa31 and the sign-off runs on it (records Grade 08
and Grade 09).

The grade's limits are ``signoff/kgeo_90.limits.toml``. ``make grade90-gds``
builds it from synthesis to GDS in ``build/grade90``, and ``make
signoff-grade90`` also runs ``signoff/kgeo_90.toml``, the project's own
checks, the layout's equivalence with its RTL and the proofs of its lane and
CORDIC changes. ``make signoff`` runs the same beside the four earlier
configurations. The folder ``grade90`` holds the grade's RTL patches, kit
view, stages, checks and unit reports. CI runs synthesis and the flow
through placement in the grade's own outline, the early sign-off of the
placed grade, the lane multiply-accumulate testbench and the deselect
testbench on the grade's RTL, and the bad inputs of the clock-rule and
memory-driver checks.

RTL
~~~

The grade's RTL is frozen at commit 1e4d329. It is the 1.2 RTL (``rtl``
with ``eco/memclk/rtl.patch`` and ``eco/deselect/rtl.patch``) with the three
patches of ``grade90/rtl`` as they stand at 1e4d329.

==========================  ==============================================================
patch                       change
==========================  ==============================================================
``10_solver_lane.patch``    the lane's balanced multiply-accumulate, new module
                            ``kgeo_lane_mac``
``50_cordic_pair.patch``    the CORDIC pair's angles in two halves
``60_result_buffer.patch``  an input register in the result buffer, one cycle more latency
==========================  ==============================================================

``make grade90-rtl`` applies them to a copy in ``build/grade90/rtl``. No
later commit changes them.

Outline
~~~~~~~

The outline follows from the first full pass, whose figures stand for
commit 1e4d329 (record Grade 06). The released outline gave 48.60% routed,
outside 43 to 47%. The grade therefore takes a 2:1 core at 45% of its routed
area, 2,518.96 x 1,259.36 um in a die of 2,539.20 x 1,281.12 um
(3,253,020 um2), with the same pins in the same order (specification, Speed
grade kgeo_90, Outline). These are goals of its locked limits.

Closure
~~~~~~~

The closure in that outline (record Grade 08, commit 82daa31) took each open
class of the first pass at its cause.

* Slew. The layout's timer gives no slew to a net that case analysis holds
  constant, so the flow never repaired the ``scan_mode`` tree (0.07 to
  0.11 ns in the flow against 0.90 to 0.91 ns at sign-off on the same net).
  The grade's stages now free ``scan_mode`` during electrical repair
  (``grade90/flow/stage.tcl``), and the electrical check passes.
* Clock rule. Two tree-rule nets left the rule for 24.26 and 11.80 um at
  ``u_att_even``'s south-west corner, where the memory's pin wiring crowds
  met1 to met3. The other attempts of the record failed, so the finish
  stage now routes such nets again, alone and first, on the routed design.
  The longest run off the rule is 2.23 um, and the clock report passes.
* Utilization. The grade reaches 43.81% routed in the new outline.

.. image:: ../runs/grade_08_closure_in_own_outline.png
   :width: 600
   :alt: the grade routed in its own outline

All figures of this table come from record Grade 08 (commit 82daa31).

====================================  ===========================  ========================================
target                                limit                        grade, own outline
====================================  ===========================  ========================================
core clock, setup at ss, placed       within 5% of 11.111 ns       +0.430 ns (flow)
core clock, setup at ss, routed       slack >= 0                   +0.456 ns (sign-off), +0.201 ns (flow)
setup at tt and ff, scan shift at ss  slack >= 0                   +2.373 ns, +3.049 ns, +8.161 ns
hold at ss, tt and ff, both modes     slack >= 0                   +0.444 ns, +0.215 ns, +0.104 ns
throughput, latency                   <= 20 cycles, <= 110 cycles  20.00, 101 (bench and gatesim)
power on the sustained workload       none set                     74.2 mW, an estimate
static IR drop, SRAMs at 6 mW         <= 3%                        0.26% (4.6 mV), an estimate
utilization, placed and routed        43 to 47%, routed            40.05%, 43.81% (floorplan check)
die width, height, area               2,539.20 x 1,281.12 um,      2,539.20 x 1,281.12 um, 3,253,020 um2
                                      <= 3,253,100 um2
tree-rule wire off the rule           <= 6 um a run                2.23 um (clock report)
``clk_core`` insertion, skew at ss    none set                     3.949 ns mean, 0.380 ns (clock report)
synthesized cells                     <= 117,000                   47,013
====================================  ===========================  ========================================

Sign-off
~~~~~~~~

``signoff run signoff/kgeo_90.toml --record`` on the layout of 82daa31
ended in SIGNOFF PASS with 30 checks passed, and the release run with
``--release`` in SIGNOFF PASS with 31, record included (records Grade 08 and
Grade 09). The project's own checks pass all twelve steps (``make
grade90-checks``). ``make equiv-grade90`` proves the routed netlist equal to
the grade's RTL, 1,119 of 1,119 compare points, and ``make
grade90-proof-lane`` and ``make grade90-proof-cordic`` prove the lane's
multiply-accumulate and the CORDIC pair's angle sums equal to their 1.2 text
(record Grade 07, run at commit c8cbb00 on the layout of 82daa31). The
release build of f1cd81a is in record Grade 09.

The hand-off views are in ``build/handoff/grade90`` (``make
handoff-grade90``, read back by ``make check-views-grade90``), and the
integration notes give the grade a section of its own (The 90 MHz grade).

Release 2.1
-----------

Release 2.1 (commit e4a12ec) leaves the earlier releases unchanged and
adds ``kgeo_90_compact``, the 90 MHz grade built in the released outline as
a drop-in for release 1.3. It has the function, clocks, ports and targets
of ``kgeo_90``, in the die, pins, pin order, memory places and met4 and
met5 grid of releases 1.0 to 1.3 (specification, section Speed grade in the
released outline). Its figures come from the clean ``make signoff`` of
commit d60b436 and the release run on that layout (record Sign-off 08).

The limits are ``signoff/kgeo_90_compact.limits.toml``, the grade's limits
with the released die's width, height and area as goals. ``make
compact-gds`` builds it in ``build/grade90_compact``, and ``make
signoff-compact`` also runs ``signoff/kgeo_90_compact.toml``, the project's
own checks (``make compact-checks``) and the layout's equivalence with its
RTL (``make compact-equiv``). ``make compact-X`` runs any make target
``grade90-X`` of the grade for release 2.1. ``make signoff`` runs the seven
configurations. CI adds the 2.1 synthesis and placement, its early
sign-off, the pair comparison and its self-test, and the bad inputs of the
drop-in and same-text checks.

RTL
~~~

The RTL is the grade's, frozen at 1e4d329, with one more patch,
``grade90/compact/70_cordic_pair_fold.patch``. The CORDIC pair's stages 0
to 4 serve both the longitude and the latitude pass, with fixed shifts, and
each pass keeps its own stages 5 to 10, partial angle and angle sum as in
2.0. A new event waits one cycle when it meets a latitude pass at stage 0,
so the pair gives a result 23 or 24 cycles after its input. An assertion at
the pair's input fails any simulation in which two inputs come fewer than
10 cycles apart. No result bit changes, and the reference model, the 2.0
grade and its patches stay as they are. Every other RTL file is the same
text as in 2.0 (``make compact-check-same-units``).

Area
~~~~

The released outline leaves 1,324,339 um2 to the cells, and the grade
needed 643,612 um2 there (48.60%). Sharing all eleven stages recovered too
much: the layout routed at 42.94%, and at 42.95% with the 2.0 synthesis
build. Sharing the first five routed at 45.31% (600,106 um2), 43,506 um2
less than the grade in the same outline, with the CORDIC pair 32,789 um2
smaller (record Compact 02).

Closure
~~~~~~~

* Scan stitching. The top band of ``clk_core`` flops had no flop that a
  reset clears, so the stitching script now lets such a band take one from
  a neighbouring chain in exchange for its last flop. The frozen design's
  and the 2.0 grade's placements are byte-identical with the change.
* Output drivers. Hold repair had turned 23 result-link output buffers into
  delay cells, and the timing model read those ports up to 10.5 ps late.
  With ``PORT_DRIVERS_BUFFERED``, set for release 2.1 alone, a buffer goes
  between such a delay cell and its output after each hold repair, and the
  views check passes (7.9 ps at ss, 2.2 ps at ff).

.. image:: ../runs/compact_02_closure_in_released_outline.png
   :width: 600
   :alt: release 2.1 routed in the released outline

Sign-off
~~~~~~~~

The release build of d60b436 ran all seven configurations in 174 minutes
and ended with 21 passed, 0 failed. Each configuration ended in SIGNOFF
PASS with its lock and record checks, the six released ones with their rows
of ``runs/signoff.csv`` unchanged, and the 2.1 layout came out
byte-identical to that of record Compact 02. ``signoff run
signoff/kgeo_90_compact.toml --release`` on that layout ended in SIGNOFF
PASS with 31 checks passed: setup +0.434 ns and hold +0.113 ns, the worst at
any corner in either mode, 73.4 mW and a drop of 4.6 mV (0.25%). The
project's own checks passed 15 of 15 (``make compact-checks``), and ``make
compact-equiv`` proved the routed netlist equal to the 2.1 RTL, 1,107 of
1,107 compare points (record Sign-off 08). The folded pair's equality with
the 2.0 pair rests on simulation (verification notes, Release 2.1).

The hand-off views are in ``build/handoff/grade90_compact`` (``make
handoff-grade90_compact``, read back by ``make
check-views-grade90_compact``), and the integration notes give release 2.1
a section of its own.

Releases 1.4 and 2.2
--------------------

Releases 1.4 and 2.2 (commit dd0aab7) replace the three layouts that a
processor took, 1.3, 2.0 and 2.1, and leave every earlier layout as it is.
They mend two faults of the RTL:

* In every earlier release a core reset alone lowers ``reg_ack`` at once,
  at any phase of ``clk_reg``, because its clear came from the
  asynchronous output of the ``clk_reg`` handshake synchronizer, which
  either reset pin clears. The register master, which a core reset does not
  reset, can then sample it inside its setup and hold window. In 1.4 and
  2.2 a synchronizer of ``rst_reg_n`` alone clears it, and a core reset
  alone lowers it on the second ``clk_reg`` edge (specification, Resets).
* In release 2.1 lane starts come 8 or 9 cycles apart when a ray meets a
  lane in its cycle 41 or 42, and the folded CORDIC pair's assertion of 10
  stops every simulation of such legal traffic, though the layout, which
  carries no assertion, loses no result. The pair is correct for inputs 6
  or more cycles apart, and 2.2 asserts the lanes' 8 (specification, Lane
  starts and Speed grade in the released outline, Input spacing). Releases
  1.3 and 2.0 take a pair input in every cycle, so only their documents
  changed.

Each layout is a functional ECO of the one it replaces (specification,
section reg_ack clear), so the earlier ECO stages, the metal-only ECO of
1.3 included, stay in its build. The figures come from the clean ``make
signoff`` of commit 426938a with its release runs (record Sign-off 09).

========================  ==============  ================  ========================
figure                    1.4             2.2, ``kgeo_90``  2.2, ``kgeo_90_compact``
========================  ==============  ================  ========================
start layout              1.3             2.0               2.1
cells added, removed,     6, 2, 2, 0      4, 2, 1, 0        4, 2, 1, 0
resized, moved
nets routed again         241             54                17
setup at ss (sign-off)    +0.378 ns       +0.456 ns         +0.434 ns
hold, worst corner        +0.038 ns       +0.031 ns         +0.039 ns
power on the workload     70.4 mW         74.2 mW           73.4 mW
drop, worst rail          4.5 mV (0.25%)  4.6 mV (0.26%)    4.6 mV (0.25%)
equivalence with the RTL  1,116 of 1,116  1,119 of 1,119    1,107 of 1,107
========================  ==============  ================  ========================

The ECO removes the old bypass multiplexer and the hold buffer behind it,
adds the synchronizer's two scan flops and its multiplexer beside
``reg_ack``, and its finish stage resizes the ``rst_reg_n`` input buffer and
buffers its longer net. Every other cell keeps its place and size. The
worst hold of each layout is the new clear's removal check at ff. The
router moved wires of a few clock nets next to the changed nets, and every
rule net stays within the tree's rule (``make clock-ndr-regack`` against
1.3, and the grades' clock reports).

``make signoff`` signs off the three layouts with their own checks and
equivalence, and ``make signoff-earlier`` the seven before them. CI adds
the reg_ack bench, the lane spacing bench and the pair comparison with
inputs 8 or more apart, each with the run on the release it mends, which
must fail.

Estimates and limits of the checks
----------------------------------

Memory timing, the memories' power and with them the block's power and
static drop rest on the memories' typical-only views and on the 6 mW that
the targets take for each memory, so those figures are estimates in every
configuration. Of each power figure, 48 mW is that 6 mW per memory, which
does not follow the memories' activity. Glitch power is not counted, since
the activity comes from a simulation without cell delays. Metal fill and
density were not run on the block, and are left to the chip.

================  ===============  ============================  =====================
configuration     power, workload  from Liberty (beyond 48 mW)   run (commit)
================  ===============  ============================  =====================
frozen design     81.6 mW          33.6 mW                       Sign-off 04 (0ae8ee4)
ECO               82.8 mW          34.8 mW                       Sign-off 04 (0ae8ee4)
release 1.1       69.9 mW          21.9 mW                       Sign-off 05 (0131f40)
release 1.2       70.4 mW          22.4 mW                       Sign-off 06 (5a6ca17)
================  ===============  ============================  =====================

The sign-off command's rtl check passed in every configuration but is not a
full proof. The compare points that it leaves rest on 64 random runs of
20,000 cycles instead.

================  ==============  ===================  =====================
configuration     compare points  left to random runs  run (commit)
================  ==============  ===================  =====================
frozen design     25,131          904                  Sign-off 04 (0ae8ee4)
ECO               25,131          914                  Sign-off 04 (0ae8ee4)
release 1.1       25,139          927                  Sign-off 05 (0131f40)
release 1.2       25,163          921                  Sign-off 06 (5a6ca17)
90 MHz grade      26,210          856                  Grade 08 (82daa31)
release 2.1       25,475          783                  Sign-off 08 (d60b436)
================  ==============  ===================  =====================

Its note reads, as printed for the frozen design, ``not a full proof: 904
of 25131 compare points rest on 20000 random cycles``. Both its equiv and
rtl checks compare with ``scan_en`` low and leave the eight scan outputs
out, so the scan paths are exercised only by the project's own scan shift
check. For releases 1.1 and 1.2 and the grade, the project's own equivalence
check proves each routed netlist equal to its RTL in full, as given in each
release's section.

Open and listed items
---------------------

``signoff/pending`` is empty. These items stay open or are listed for the
processor's top level:

* In release 1.1 a memory stays selected with its clock stopped after each
  access, which release 1.2 closes (design review, Findings of the release
  1.1 review, row 33). No transistor-level view of the macro was run in
  either release, and what the macro drives after the added edge of 1.2 is
  known only from the kit's model, which no unit reads then.
* The tester must enter and leave scan mode in the order that the
  integration notes give for the release (integration notes, Test), or a
  1.1 or 1.2 copy can write up to two words a memory. In 1.2 it must change
  ``scan_mode`` only with ``clk_core`` stopped. A badly timed change was not
  simulated, since the simulations have no cell delays.
* A release 1.2 copy held in reset draws its memories' full clock power
  while the reset lasts, about 13.7 mW, which is the memories' Liberty power
  of release 1.0 (record Sign-off 04, commit 0ae8ee4, an estimate).
* The four mutants that survive the sign-off command's mutant draw are
  listed with their reasons in the verification notes (section Mutants).
  Three never change a port and one only moves ``reg_ack`` earlier, which
  the interface allows.
* The event link's hold after an attitude sample (1.057 ms for a 50 us
  attitude delay) is a requirement on the processor that its top-level owner
  still has to confirm (integration notes, Requirements on the neighbours).
* The repository repeats some structure that a later clean-up could share.
  The RTL repeats port lists and the register-map decode, and the ECO copies
  stage set-up from the frozen flow scripts, which stay as they are. The
  1.3 stage's make rules have the shape of the other ECO stages' rules, its
  routing trial script repeats the stage's loop that holds the clock and
  memory nets, and its finishing script repeats part of the ECO's. Release
  2.1's pair comparison bench repeats the set-up, port lists and failure
  reporting of the earlier unit benches and instantiates its two pairs with
  the same port list, its make rules have the shape of the grade's CORDIC
  comparison rules, and the drop-in check's token cursor repeats six lines
  of the spacing check's.
* Some clock nets left the tree's non-default rule (record Clock NDR 01,
  clean build of commit 49427eb, ``make clock-ndr-releases``). Release 1.1's
  incremental route took ``clknet_1_0_0_clk_reg`` wholly off the rule,
  283.80 um (0.85 um before), and release 1.2 took 5.8 um more of
  ``clknet_2_0__f_clk_reg`` off it (81.41 um, 146 um of it from the frozen
  layout's first route). Releases 1.0 to 1.2 keep them, since their layouts
  stay as they are. Release 1.3 puts both back on the rule (record Metal
  02), and the grade's clock report passes (longest run 2.23 um, record
  Grade 08, commit 82daa31).
* In release 1.3 the two nets' wires are drawn by the route file, not found
  by the router, so a later change of the 1.2 layout around them needs the
  route file checked again. ``make metal`` stops on a router violation or
  a rule net changed, and the spacing check of ``make signoff`` on a shape
  of another net within the rule's spacing. Sign-off does not judge the
  rule's spacing, and the project's spacing check covers only the two
  nets.
* The 2.0 grade's die is 44.16 um wider and 21.76 um taller than the
  released one, so the processor's place for a 2.0 copy must grow
  (integration notes, The 90 MHz grade). Release 2.1 closes this: it is
  the same grade in the released outline, and fits a 1.3 place.
* Release 2.1's folded CORDIC pair is compared with the 2.0 pair in
  simulation only (verification notes, Release 2.1), since the one-cycle
  wait leaves no compare point for a proof. Its layout is proved equal to
  its own RTL.
* The proofs of the grade's lane and CORDIC changes turn the registers that
  differ between the releases into wires, so those registers' enables are
  compared only in simulation (record Grade 07).
* The open items of the 1.2 function hold for the grade too: the scan-order
  rules, the copy in reset drawing its memories' clock power, the four
  mutant survivors and the event link's hold.
* The layouts before 1.4 and 2.2 keep their faults, since they stay as they
  are: a core reset alone lowers ``reg_ack`` at any phase of ``clk_reg`` in
  all of them, and release 2.1's pair assertion stops simulations in which
  the lanes start 8 or 9 cycles apart.
* The locked testbench checks ``reg_ack`` low at every ``clk_reg`` edge of
  either reset. At the first two edges of a core reset alone, 1.4 and 2.2
  can hold ``reg_ack`` high, or raise it at the first edge for an access
  that the core answered before the reset. The locked testbench's runs
  pass, so none of them meets either case at an edge that it checks, and
  the reg_ack bench checks both (verification notes, Releases 1.4 and 2.2).
* The worst hold of the three new layouts, +0.031 to +0.039 ns, is the
  removal check of ``reg_ack``'s new clear at ff, below the flow's hold
  margin of 50 ps, which the finish stage does not pad.
* The 150 m bound is the geometry run's, on its own rays within 6 deg of
  nadir. Other rays in that region can lie further away, up to about
  215 m near 6 deg from nadir (specification, Error budget).
* The reg_ack bench and the lane spacing bench run on the RTL only, and the
  lane start proof models the front end as a fixed delay and the clock
  gates by a behavioural model of the kit's cell.
* Release 2.2 repeats structure too: the finish stage of ``eco/regack``
  repeats the ECO finish stage's antenna and fill loops, its stage repeats
  the routing steps of the earlier ECO stages, its grade and 1.4 make rules
  have the same shape, and the two new benches repeat the set-up and the
  port list of the top-level benches. The reg_ack bench's end of a core
  reset has the shape of its end of a port reset, and the geometry rim
  probe repeats the locked testbench's double-precision ray, which a locked
  file cannot share.
