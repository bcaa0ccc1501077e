Placement 01: scan chain order and setup repair
===============================================

These runs placed a trial synthesis of the RTL (41,064 cells, 7,078
registers), taken while the event and result buffers were still placeholder
registers. The floorplan, grid and pins were those of the flow as it now
stands. Timing is setup at ss_100C_1v60 with 5% OCV and placement
parasitics, in the functional mode, with ideal clocks. Overflow is the total
of a trial global route on met1 to met4, and area is the standard-cell area
with taps.

Chain order
-----------

The first placements could not be routed. The trial global route ran wires
over the upper row of memories, where no track is free. Half of the die
(49.9%) was loaded beyond its capacity, and the worst cell of the route, at
the south-west corner of u_height_lo, carried 19 times its capacity.

We counted 1,058 nets with pins both in the north band and in the street,
against about 200 that the links need. Most were scan links. The stitching
script cut each chain into lanes of equal flop count and ran each lane east
and west in turn. A lane whose flops lay partly in the north band and partly
in the street then went back and forth across the memories from one flop to
the next.

The chains are now built nearest flop first, from the most westerly flop of
each chain, with the flops binned by 50 um to keep the search short. The
same placement then routes with no overflow and 39 crossing nets.

Setup repair
------------

With the chains fixed, the worst setup slack was still -3.87 ns, on the
solver lane's step counter through the operand select into the product
register, and on the CORDIC stages. The placement stage now runs setup
repair after the design repair, in the functional mode. scan_en is held at 0
for it, once repair_design has built its buffer tree.

Note that with scan_en left free, as the SDC leaves it for the layout, every
core flop's SCE pin reads -6.8 ns: the port's input delay of 16 ns against
clk_reg meets the 12.5 ns bound on clk_reg to clk_core crossings. That is a
fault of the functional SDC with a free scan_en, and it is reported to its
owner rather than worked around here.

Results
-------

=====================  =======  =========  ========  ========  ============  ========
run                    WNS ns   TNS ns     GRT WNS   overflow  die > 100 %   crossing
=====================  =======  =========  ========  ========  ============  ========
place_01a_lane_order   -4.041   -830.525   -6.353    96,293    49.9 %        1,058
place_01b_nearest      -3.868   -652.408   -5.378    0         5.0 %         39
place_01c_setup_repair +0.628   0.000      -0.383    0         5.7 %         32
=====================  =======  =========  ========  ========  ============  ========

GRT WNS is the same timing with global-route parasitics, die > 100 % is the
share of the die where route demand exceeds capacity, and crossing counts the
nets between the north band and the street. The picture
(``place_01_scan_order.png``) is of place_01c.

Not checked here: clock tree, hold, detailed routing and DRC. Setup repair
rebuilt 2,755 logic cones, so the placed netlist needs its own equivalence
proof. That proof was not run on this trial netlist. CI runs it on the
placed netlist of the full RTL (see placement 02).
