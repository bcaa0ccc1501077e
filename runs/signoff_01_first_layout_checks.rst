Sign-off 01: first layout, timing, logic and deck checks
========================================================

This run took the routed design of route 03 (the flow at commit 2df4278)
through every sign-off group but the function group, which needs only the
sources and runs in CI. It was the first look at DRC, LVS, drop and the
crossings on a real layout. ``signoff run signoff/kgeo.toml --only
logic,timing,layout,decks`` took 17 minutes, most of it in DRC.

Results
-------

==============  ========  ===================================================
check           result    note
==============  ========  ===================================================
size            pass      43,285 synthesized cells
structure       pass
equiv, rtl      pass      rtl: 956 of 25,131 points rest on 20,000 random
                          cycles
crossings       fail      the shift-mode entry for the reset pins matched
                          nothing
slack           pass      setup +0.547 ns (func, ss), hold +0.103 ns (ff)
clocks          pass      skew 0.62 ns, latency 4.05 ns at the slow corner
electrical      fail      three pins over the 0.75 ns slew limit, one over
                          its capacitance
routing         pass      no router marker, no open or short
antenna         pass
placement       pass
grid, macros    pass
lvs             pass      memories as the kit's black boxes
drc             fail      11 npc.2 markers
power, ir       error     the testbench did not build (a package file was
                          missing from the bench list)
==============  ========  ===================================================

The failing lines::

   fail other/rst_core_n: rst_core_n, rst_reg_n: matches no crossing that an
        earlier entry has not taken
   fail slew/func/ss_100C_1v60: 3 pins over; worst antbuf38704/A 2.705 ns
        (at most 0.75), load_slew38530/X 2.564 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew38530/X
        335.9 fF (at most 198.7)
   fail rule/npc.2: 11 of 'npc.2 : min. npc spacing, should be manually
        merged if less than : 0.27um' at (1328.10, 107.20) in kgeo, ...

Diagnosis and fixes
-------------------

The crossing search covers the functional mode only, and the shift
constraints now hold both resets released, so the shift entry had nothing to
take. It was removed (commit 1cd744b), and a rerun of ``crossings``, ``power``
and ``ir`` with the complete bench list passed: 82.3 mW on the workload and a
static drop of 0.30% (5.3 mV) against the 3% limit.

The slew and capacitance misses sit on two nets that start in the channel
between ``u_att_even`` and ``u_knot_ee`` and are routed about 2 mm around
the memories, against half perimeters of 113 and 350 um. The channels hold
50 to 54% cell area, and their cells' nets find no way out. This is a
placement problem and is taken up with the outline at RTL freeze.

The npc.2 markers are the tie cells' implant spacing to some neighbours,
which the placement padding of ``conb_1`` avoids only if it is set before
every legalization, and the clock-tree and finish stages legalize again.
