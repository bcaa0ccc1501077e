Regack 01: reg_ack's clear by a functional ECO on the 1.3, 2.0 and 2.1 layouts
==============================================================================

A core reset alone cleared ``reg_ack`` at once, through the asynchronous
output of the ``clk_reg`` handshake synchronizer, which either reset pin
clears. ``reg_ack`` is a ``clk_reg`` output and the register master is not
reset with the core, so the clear had to come on a ``clk_reg`` edge. The
change was made as a functional ECO on each of the three routed layouts that
a processor takes (``make regack``, ``make regack90-gds``, ``make
regack-compact-gds``), and each was signed off with ``--record``. The
layouts were built from the ECO scripts of commit 18289b4, which commit
426938a carries unchanged, and the figures are from those runs.

.. image:: regack_01_closeup.png
   :width: 500
   :alt: the register port's corner of the 1.4 layout, the synchronizer's nets lit

First try: the clear straight from the pin
------------------------------------------

The first patch took ``reg_ack``'s clear from ``rst_reg_n`` itself and kept
its data input, which the edge-aligned handshake reset already holds low
from the second edge of a core reset and for three edges after
``rst_reg_n`` rises. A first patch with an added ``and2`` on the data input
was dropped before any layout: the reg_ack bench passed without the gate,
and the gate was logically redundant. The ECO on the 2.0 layout then
rewired one pin and removed the old bypass multiplexer and its hold buffer.
Sign-off failed on the crossing check:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed, 162 s
           fail reset/rst_core_n: rst_reg_n to u_register_port.reg_ack: stage 1 of 2
           (u_register_port.reg_ack) must feed one flip-flop of its own clock and nothing
           else, and feeds reg_ack

A raw reset pin that releases a register's clear is a crossing without a
synchronizer, even where the release changes no value. The RTL was changed
to clear ``reg_ack`` through ``u_reset_reg``, a ``kgeo_reset_sync`` of
``rst_reg_n`` alone, and the ECO adds its two flops and bypass multiplexer.

Repair
------

The ECO's own repair stage, run after the change on the 2.0 layout, changed
26 cells: it resized the ``rst_reg_n`` input buffer and buffered its net,
which the new load had slowed, and padded 34 endpoints far from the change
that met hold by less than the tool's own allowance for coupling, with 15
buffers and 9 resizes. The change's own finish stage therefore repairs
slew, load and fanout with the ECO's 10% margin and timing only where it
fails, and changed 2 cells there.

Result
------

==============================  ==================  ==================  ========================
figure                          1.4                 2.2, ``kgeo_90``    2.2, ``kgeo_90_compact``
                                (from 1.3)          (from 2.0)          (from 2.1)
==============================  ==================  ==================  ========================
setup at ss, before / after     +0.378 / +0.378 ns  +0.456 / +0.456 ns  +0.434 / +0.434 ns
hold, before / after            +0.122 / +0.038 ns  +0.104 / +0.031 ns  +0.113 / +0.039 ns
power, before / after           70.4 / 70.4 mW      74.2 / 74.2 mW      73.4 / 73.4 mW
cells added, removed, resized,  6, 2, 2, 0          4, 2, 1, 0          4, 2, 1, 0
moved (sign-off)
nets routed again (sign-off)    241                 54                  17
chain 0                         86 to 88 flops      86 to 88 flops      86 to 88 flops
sign-off                        SIGNOFF PASS, 31    SIGNOFF PASS, 31    SIGNOFF PASS, 31
equivalence with the RTL        1,116 of 1,116      1,119 of 1,119      1,107 of 1,107
==============================  ==================  ==================  ========================

The before figures are those of records Sign-off 07 (1.3), Grade 09 (2.0)
and Sign-off 08 (2.1). The
worst hold of each layout is now the removal check of ``reg_ack``'s clear
from the synchronizer's second flop at ff, which the layout's hold margin
did not pad, since the finish stage repairs only what fails. Each start
layout was found not equal to the new RTL at ``reg_ack``'s clear.

The detailed router moved wires of neighbouring nets to clear its own
violations around the changed nets, clock nets among them. In 1.4, 27 clock
nets have new wires, and 7 of them have more wire off the rule than in 1.3,
up to 7.19 um in all on ``clknet_leaf_0_clk_reg``, with no run over the
check's 6 um. The two ``clk_reg`` nets that 1.3 put back on the rule keep
their wires (``make clock-ndr-regack``):

.. code-block:: text

   clock nets rerouted: 27, 10 of them with a rule before
   clock nets that left the rule: 7
   clknet_leaf_0_clk_reg            CTS_NDR_0   1.70   7.19   68.61   113.49  met1 3.37, met2 3.82

Not checked: the ECO's reg_ack bench and lane spacing bench run on the RTL
alone, and the removal margin of the new clear was not compared with the
flow's hold margin of 50 ps, which it does not meet.
