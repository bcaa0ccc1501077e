Route 03: repair on extracted wires
===================================

The global routes misjudge a few nets, and the routed design can miss where
the global route did not. These runs add a repair on the extracted wires to
the finish stage, and carry the present placement (commit 292a8c8, 67,815
cells with taps) through the whole back end. Figures are as in route 01.

Global route against detailed route
-----------------------------------

On route_02b the global route read setup as 1.94 ns short, while the same
design once routed in detail was only 0.37 ns short. The worst path at
global route had one net of 309 fF::

   1   0.309   2.204   1.524   8.192 ^ remap16448/Y (sky130_fd_sc_hd__inv_2)

Its driver sits in the channel between u_knot_oe and u_knot_oo, and its
guide left the channel at the far end, as in route 01. The detailed router
found a way through the channel. A similar net of route_02a, read at
343 fF on the global route, came out at 292 um once routed. Because of this,
the route stage stops only on a miss beyond 2 ns at global route, and the
finish stage repairs setup, hold and slew once more on the extracted wires.

Repair on extracted wires
-------------------------

The route stage extracts the routed design with the kit's maximum and
minimum rules once the database is written. The finish stage reads those
files, repairs, and routes again only the nets that changed:

==============  =============  ============  ==========  =============
setup margin    hold margin    before (ns)   after (ns)  hold buffers
==============  =============  ============  ==========  =============
0               0.10 ns        -0.372        -0.010      793
0               0.05 ns        -0.372        -0.013      47
0.10 ns         0.05 ns        -0.372        +0.076      47
==============  =============  ============  ==========  =============

Each row repairs the routed design of route_02b, and the last is route_03a_repair
in the table of runs.

Without a setup margin, the new routes took back 17 ps. With a hold margin
of 100 ps, 793 buffers went onto the scan links, which sign-off's own
extraction rules do not need. The repair now keeps 100 ps of setup and
50 ps of hold.

The first sign-off run of route_02c then failed the slew limit on two pins
of the scan_en buffer tree (0.777 ns against 0.75). The repair had held
scan_en at 0, which makes its nets constant, so it never looked at them.
Sign-off checks them in both modes. The slew repair now runs with scan_en
free and 10% of margin. Our own report of the repaired design then showed no
slew violation outside the memories' pins, and sign-off found none on the
scan_en tree of the present placement below.

Present placement
-----------------

On the placed database of commit 292a8c8 the stages give:

====================  ===========  ===========  ===========  ===========
figure                clock tree   global rt.   routed       final
====================  ===========  ===========  ===========  ===========
setup WNS, slow (ns)  +0.701       +0.480       +0.234       +0.235
setup TNS, slow (ns)  0            0            0            0
hold WNS, slow (ns)   +0.424       +0.408       +0.363       +0.417
hold WNS, fast (ns)   +0.150       +0.150       +0.104       +0.108
overflow (tracks)                  0
router violations                               0            0
antenna violations                              0            0
====================  ===========  ===========  ===========  ===========

The clock tree and global route columns use the router's estimates, the
others extracted wires. The design holds 60,893 cells and 13,375 taps in
598,167 um2, which is 53.6% of the core left by the memories (48.5% after
placement). clk_core's 8,109 registers see 3.73 to 4.28 ns of latency at the
slow corner and 1.40 to 1.61 ns at the fast one, and the worst clock-pin
slew at the typical corner is 82 ps. The whole back end, from the placed
database to the GDS and the clock report, took 3 minutes on 6 threads.

Sign-off (``--only slack,electrical,clocks``) said::

   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst antbuf38704/A 2.705 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew38530/X 335.9 fF (at most 198.7)
   FAIL  slack        42 of 45 items passed
         fail output_setup/shift/ss_100C_1v60: -12.474 ns (at least 0), rst_core_n to ev_ready
   PASS  clocks       16 of 16 items passed
   figures: period_ns=12.5 setup_slack_ns=-12.474 hold_slack_ns=0.10346

Every functional slack item passes at all three corners. The shift mode's
reset path is the constraint problem of route 02. The electrical failures
are two nets in the channel between u_att_even and u_knot_ee, the only two
of the design whose wire is more than three times its pins' half perimeter
plus 300 um::

   net26503  u_line_of_sight.row_q[9] -> load_slew38528   2,334 um for 350 um
   net30061  load_slew38530 -> antbuf38704                1,997 um for 113 um

The second is a buffer that the slew repair added to the first, and the new
route went round the channel again. The channel holds 54% of its area in
cells here. No setting of the back end clears it, and it needs fewer cells
at the channel mouth from the placement.

The picture (``route_03_repair_on_routes.png``) is of this run. Not checked
here: DRC and LVS of the GDS, the power grid, IR drop, placement and routing
checks of sign-off, and equivalence of the routed netlist.
