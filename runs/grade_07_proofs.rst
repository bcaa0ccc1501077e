Grade 07: the lane and CORDIC changes proved against release 1.2
================================================================

The grade changes two units of the 1.2 RTL for speed and claims that no
result bit changes. The lane keeps its product in carry-save form across the
pipeline register and does the final add in the accumulate cycle (record
Grade 01), and the CORDIC pair adds its angles in two halves, the first ten
rotations at stage 5 (record Grade 04). Until now the claim rested on
simulation: the multiply-accumulate testbench (about 111,000 checks a seed)
and the locked testbench. The equivalence checker now proves both units
equal to their 1.2 text for every input, and proves the grade's closed
layout (record Grade 08) equal to the grade's RTL. The grade's RTL is that
of its freeze (commit 1e4d329), unchanged since. The runs below were made in
the project's build at commit c8cbb00 on the layout built at 82daa31.

How the proofs are built
------------------------

The two sides of each change do not have the same registers (the lane's
``product_q`` against ``u_mac.product_sum_q`` and ``u_mac.product_carry_q``,
and the CORDIC's ``history`` bits against ``g_partial.partial_angle``), and
the checker found no relation between them when the units were compared
as they are. So each proof turns exactly those registers into wires and
keeps every other register, which then pairs one to one. The text of both
sides is taken from the RTL when the proof runs, never typed in again.

* Lane. A harness for each release (``grade90/proofs/``) takes the
  operands, the term, the addend select, subtraction and shift, and gives
  the written-back value and the accumulator. The 1.2 harness includes the
  1.2 lane's multiply and accumulate blocks, cut from its text at its own
  comment lines. The grade harness includes the grade lane's addend select
  and its ``u_mac`` instance, and compiles a copy of ``kgeo_lane_mac`` whose
  stage 1 registers are wires. The accumulators stay registers, so a
  product, its sum with the addend, the shift, the saturation and the
  accumulator's next value meet in one cone, for every operand, base, shift
  and subtraction.
* CORDIC pair. One harness holds either pair whole, with the ``history``
  and ``partial_angle`` registers of every stage made wires. Each
  longitude into the side FIFO and the latitude is then a function of the
  rotation stages' registers, which pair, so every turn pattern that the
  stages can produce is covered, bookkeeping of the bits included.

The checker takes an RTL reference only as the golden side, so the 1.2
harness is synthesized and both references are proved against that netlist.
The two proofs together say that the 1.2 and grade RTL agree. The 1.2 side
is the one synthesized because its product is then synthesis's own build
of ``operand_a * operand_b``. With the grade's side synthesized instead, the
1.2 lane could not be proved against it. In an earlier form of the harness,
with the accumulator as a port, 72 of 72 compare points were left undecided
after 900 s, once with the grade's counter tree as written and once with
synthesis rebuilding it as sums.

The layout check follows the released ones (``make equiv-deselect``): the
routed netlist without the scan outputs against the grade's RTL with
``LANES`` = 2, ``scan_en`` and ``scan_mode`` held low, the updated kit's slow
Liberty, and the grade's synthesis stages as hints. It was first tried on a
copy of the first-pass netlist of record Grade 06 (1,119 of 1,119 compare
points proved), then run on the closed layout.

Results
-------

Each run below was made once, with the checker on four threads and a budget
of 1800 s a proof (3600 s for the layout). The times are the checker's own.

======================================  ================================  =========================  =====
run                                     compared                          result                     time
======================================  ================================  =========================  =====
``make grade90-proof-lane``             1.2 harness, 1.2 netlist          proved, 75 of 75 points    6 s
                                        grade harness, 1.2 netlist        proved, 75 of 75 points    223 s
``make grade90-proof-lane-selftest``    grade harness with bit 30 of a    found different            6 s
                                        carry vector lost, 1.2 netlist
``make grade90-proof-cordic``           1.2 pair, 1.2 netlist             proved, 127 of 127 points  11 s
                                        grade pair, 1.2 netlist           proved, 127 of 127 points  134 s
``make grade90-proof-cordic-selftest``  grade pair with bit 10 of the     found different            19 s
                                        latitude's partial angle
                                        inverted, 1.2 netlist
``make equiv-grade90``                  closed layout's routed netlist,   proved, 1,119 of 1,119     45 s
                                        grade RTL                         points (36,277 in the
                                                                          netlist)
``make equiv-grade90-selftest``         the same netlist with one NAND2   found different            135 s
                                        of the register port made NOR2    (``reg_ack``, frame 32)
======================================  ================================  =========================  =====

The lane's bad input is the ``lane_mac_dropped_carry`` fault of the grade's
sign-off configuration. Each proof prints a line such as::

   lane proof: the 1.2 and grade RTL are proved equal
   lane proof self-test: the faulty grade fails as it should

What the proofs leave out
-------------------------

Registers that became wires no longer hold, so the enables of the product,
term, ``history`` and ``partial_angle`` registers (``step.mac`` and the
stage valids) are not proved alike. In both releases they are the same
signals, and the testbenches exercise them in simulation. The harnesses' own
port wiring and the grade lane's ``discriminant = acc`` are outside the lane
proof.

A first comparison of the whole CORDIC pairs, with their registers free,
was reported different at ``lat[21]`` in frame 9 after reset. We read it as
the power-up contents of the unreset angle registers reaching ``lat``,
which the 1.2 pair cannot show and which is read only with ``out_valid``,
but did not take it further.

Taken further for release 1.3
-----------------------------

``lat`` depends only on the ``history`` and ``partial_angle`` registers of
the last latitude stage, which have no reset and load only when ``valid[21]``
opens that stage's clock gate. ``out_valid`` is the reset bit ``valid[22]``,
so with ``scan_en`` low it can be high only after every stage, and the side
FIFO entry that gives ``lon``, ``out_tag``, ``out_amp`` and ``out_status``,
was loaded from the event it carries. In the waves of a rerun of the first
comparison, ``lat[21]`` differs from the first frame on while ``out_valid``
stays low on both sides in all ten frames (``scan_en`` is high from frame 5,
and with it held low the same job stopped undecided at 270 s with no trace).
With each output masked by ``out_valid``, the checker found no relation
between the registers of the two pairs after reset and stopped undecided at
624 s, in a trial run that is not kept as a target. ``make
grade90-cordic-valid`` therefore runs both pairs side by side in simulation,
each from its own random power-up state, with the same random inputs and the
top's reset synchronizer, whose pin is pulled low at random points, sometimes
with events in flight. It fails on any field that differs while
``out_valid`` is high and on any cycle where the two ``out_valid`` differ.

======================================  ==============================  ==================================
run                                     compared                        result
======================================  ==============================  ==================================
``make grade90-cordic-valid``           grade and 1.2 pairs, seeds 1    pass, 7,619 results equal in every
                                        to 5, 20,000 cycles each        field, ``lat`` apart on 28 to 38
                                                                        edges without ``out_valid``
``make grade90-cordic-valid-selftest``  grade pair with ``lat[0]``      found different, 47 and 52
                                        inverted on about one result    mismatches, all on ``lat`` while
                                        in 32 while ``out_valid`` is    ``out_valid`` is high
                                        high, seeds 1 and 2
======================================  ==============================  ==================================

In every seed of the run of the commit that added the bench, ``lat``
differs only between the reset and the first result::

   seed 1: BENCH PASS, 1519 results compared, lat apart without out_valid on 28 edges (1 to 28), first result at edge 29
   seed 4: BENCH PASS, 1509 results compared, lat apart without out_valid on 38 edges (1 to 38), first result at edge 39
   CORDIC valid bench: every result field of the grade and 1.2 pairs agrees while out_valid is high
   CORDIC valid bench self-test: the faulty grade fails as it should

The bench is a simulation of five seeds, not a proof, and it does not cover
``scan_en`` high.

