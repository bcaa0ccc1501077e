Grade 01: the lane's multiply-accumulate balanced across its two cycles
=======================================================================

The solver lane's loop must stay two cycles, since a result written back at
the end of cycle c + 1 is an operand of the product issued in c + 2, and the
40-cycle program rests on that. In the 1.2 lane the multiply cycle held the
operand selects, the whole 24 x 24 product and its 48-bit carry-propagate
add, and it was the lanes' worst path in every 90 MHz trial (``step`` to
``product_q``, +0.411 ns placed and +0.011 ns routed in the first trials of
record Grade 02). The accumulate cycle held the addend select, a 48-bit add,
the shift and the saturation.

The grade keeps the product in carry-save form across the pipeline
register (``grade90/rtl/10_solver_lane.patch``, module ``kgeo_lane_mac``):
12 Booth rows and a five-level 3:2 counter tree in the multiply cycle, and
one counter level, the +2 of a subtraction and the only carry-propagate add
in the accumulate cycle. Each lane gains 96 registers.

Synthesis at 11.111 ns on the updated kit, unchanged 1.2 RTL against the
balanced lane (synthesis estimates; arrival at the register input, without
the 0.6 ns lane reserve, timed on the synthesized netlists):

==========================  ============  ============
lane 0 / lane 1             1.2 lane      balanced
==========================  ============  ============
cells                       6478 / 6615   4684 / 4796
area (um2)                  50186 / 50983 43292 / 43722
multiply cycle (ns)         11.89 / 11.88 11.03 / 10.87
accumulate cycle (ns)       12.34 / 11.52 12.44 / 11.22
==========================  ============  ============

The multiply cycle is 0.9 to 1.0 ns shorter and the accumulate cycle about
the same, so the accumulate cycle is now the longer one. Synthesis no longer
sized the lanes for the old multiply cycle, which is where most of the
7,000 um2 a lane came from. In the first full pass (record Grade 06) the
lanes route with +0.518 and +0.655 ns at ss by the flow's extraction, and no
lane path is among the worst of the grade.

Tests. The locked testbench passes on the changed RTL with 20 cycles per
event and 100 cycles of latency, and its ten logs equal those of the
unchanged grade but for wall times. The unit testbench of the lane and
dispatcher (``tb/unit/lane_tb.sv``, 4,000 events against the reference model)
passes. The new unit testbench of the multiply-accumulate
(``tb/unit/lane_mac_tb.sv``, written from the interface by another author
than the RTL) checks every writeback and accumulator value against the
reference model's arithmetic, about 111,000 checks a seed, and passes at
seeds 1 to 5 (``make grade90-lane-mac-bench``). Four faults fail it at every
seed and are ``[[fault]]`` entries of ``signoff/kgeo_90.toml``:

=================================  ========================================================
fault                              first failure, seed 1
=================================  ========================================================
``lane_mac_dropped_carry``         random: writeback -4828934, expected -4829446
``lane_mac_misplaced_digit_one``   random: writeback -6135627, expected -6135628
``lane_mac_subtract_carry_in``     random: acc -10128082152444, expected -10128082152443
``lane_mac_top_carry``             random: writeback -3320793, expected 5067815
=================================  ========================================================

The carry-in fault is off by one below bit 21, so only the accumulator
compare sees it. A sum shifted right by 24 cannot saturate, so the bench's
saturation counts at that shift are 0 and it counts full-scale writebacks
instead. 134 million products against four fixed operands and 403,201
corner cases were run in the RTL author's own simulation as well; that is
simulation, not a proof, and no equivalence run compared the two lanes.
