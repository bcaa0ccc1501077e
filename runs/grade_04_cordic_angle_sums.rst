Grade 04: the CORDIC pair's angles in two halves
================================================

With the balanced lanes and the result buffer's input register, the worst
routed path of the grade moved to the first CORDIC's longitude: from its
last ``history`` register through ``total_angle``, the sum of 22 gated
constants, into the side FIFO (``u_cordic.g_first[10].history[7]`` to
``u_cordic.g_side[3].entry_angle[23]``, -0.405 ns at ss, 28 endpoints). The
latitude into the result buffer's new register was the same sum, at
+0.125 ns. In the placement before, the same longitude path had passed with
+0.123 ns, so the sum sat at the edge either way.

Every turn is known from the stage that makes it, so the sum need not wait
for the last stage. The grade adds the turns of rotations 0 to 9 at stage 5
into a 23-bit partial angle (``g_partial.partial_angle``), carries it with
the pipeline, and adds only that word and rotations 10 to 21 in the last
cycle (``grade90/rtl/50_cordic_pair.patch``). Latency stays 23 cycles. The
split at stage 5 came from timing each half alone at ss in synthesis:

======  ===========  =============================
split   first half   last half, with the FIFO mux
======  ===========  =============================
none    \-           about 8.0 ns
5       4.25 ns      5.0 ns
6       5.75 ns      4.5 ns
7       5.75 ns      4.0 ns
======  ===========  =============================

The history bits of rotations 0 to 9 are not kept past stage 5 (120 flops
out, 276 in). The split sum equals the old one for all 2**22 turn patterns,
the CORDIC unit testbench passes at eight seeds with the same worst errors
as before (latitude 10.89 LSB, longitude 5.30 LSB at seed 1), and the locked
testbench gives 20 cycles per event and 101 cycles.

=================================  ============  ============
routed, slack at ss (ns)           before        after
=================================  ============  ============
CORDIC pair, worst                 -0.405        +0.546
result buffer, worst               +0.125        +0.650
design, worst                      -0.405        +0.119
=================================  ============  ============

Synthesis alone could not show this: it spends spare time on area until its
estimate just meets the clock, and its report of the latitude path read
worse afterwards. Timed without wires, the same netlists arrive 0.82 ns
earlier into the side FIFO and 0.46 ns earlier into the record.
``u_cordic`` and ``u_result`` together came out 4,800 um2 smaller in
synthesis. No equivalence run compared the two CORDIC pairs; the sign-off
run's ``equiv`` and ``rtl`` checks compare the grade's netlists with its RTL.
