Regack 02: a core reset within a register access
================================================

The documents of releases 1.4 and 2.2 said that ``reg_ack`` never rises
during a core reset alone. It can rise at the first ``clk_reg`` edge after
``rst_core_n`` falls: the ``clk_reg`` side sees the edge-aligned handshake
reset only after that edge, so an access whose acknowledge has already
crossed (``acknowledge_seen`` and ``request`` high) completes there, with
its read data, and ``reg_ack`` falls on the second edge. No synchronous
logic can stop this, since the fall can always come just before the edge at
which ``reg_ack`` rises. The RTL stays as it is; the documents and the
reg_ack bench changed. The reg_ack bench tested only core resets with
``reg_ack`` already high, so it did not meet this case.

Bench
-----

``tb/unit/regack_reset_tb.sv`` now also times one read of ``ATT_SLOT`` with
no reset, then lets ``rst_core_n`` fall alone at 2 ns steps from 0.5 ns
after ``reg_req`` rises to the edge on which ``reg_ack`` rose, and at 6
random times in that span. The length of an access varies by a cycle with
the phase of the two clocks, so in the last steps ``reg_ack`` can already
be high at the fall; those cases must behave as the held ones. Otherwise
``reg_ack`` may rise only at the first edge after the fall, must then carry
the value of ``ATT_SLOT`` from before the reset, must be low from the third
edge and must not rise again until the port leaves reset. The request is
held through the reset and must then read the reset value.
``make regack-bench`` (seed 1, commit c3e12c6, the same counts at
2273e2b):

.. code-block:: text

   regack: BENCH PASS, 27 core resets with reg_ack held, 104 within an access (17 completed
     at the first edge, 4 at reg_ack high), 132376 ns simulated in 267 ms
   grade90_regack: BENCH PASS, 27 core resets with reg_ack held, 104 within an access (30
     completed at the first edge, 3 at reg_ack high), 129336 ns simulated in 250 ms
   grade90_compact_regack: BENCH PASS, 27 core resets with reg_ack held, 104 within an access
     (30 completed at the first edge, 3 at reg_ack high), 129336 ns simulated in 302 ms

On the 2.2 copy at 90 MHz, a trace of the completed cases showed them at
falls 116.5 to 136.5 ns and 152.5 to 192.5 ns after the request: within
the last ``clk_reg`` cycle of a shorter or of a longer access (``reg_ack``
at 156 or 196 ns), never earlier.

Before the mend, ``make regack-bench-before`` now counts a core reset
within an access that came after ``reg_ack`` rose as a held one, and still
fails as it must:

.. code-block:: text

   deselect: BENCH FAIL as expected, reg_ack fell off a clk_reg edge in 31 of 31 core resets
     at reg_ack high
   grade90: BENCH FAIL as expected, reg_ack fell off a clk_reg edge in 30 of 30 core resets
     at reg_ack high
   grade90_compact: BENCH FAIL as expected, reg_ack fell off a clk_reg edge in 30 of 30 core
     resets at reg_ack high

Self-test
---------

``make regack-bench-selftest`` applies two faults to a copy of the 1.4 RTL
and requires the bench to fail with its kind:

.. code-block:: text

   regack_late_handshake_reset: BENCH FAIL as expected, 'reg_ack rose 1 times in the core
     reset' in 26 cases
   regack_reply_cleared: BENCH FAIL as expected, 'reg_ack rose at the first edge of the core
     reset with 00000000' in 17 cases

``tests/faults/regack_late_handshake_reset.patch`` gives the ``clk_reg``
side of the handshake its reset one edge later, so an access can complete
at the second edge; the held cases also fail there, on the fall edge.
``tests/faults/regack_reply_cleared.patch`` clears ``reg_rdata`` with the
handshake reset, so the first edge's ``reg_ack`` carries 0. A first trial
that delayed only the reset of ``request`` and ``acknowledged`` was caught
only by the held cases' fall-edge check, and was not kept.

What changed
------------

The specification (Resets), the interface notes (Register port, and the
row "reset during a register access" of Shared resources), the integration
notes (the register master item of releases 1.4 and 2.2), the verification
notes and the release notes now say that ``reg_ack`` can rise at the first
edge of a core reset alone for an access that the core answered before the
reset. No layout, constraint or sign-off configuration changed. The benches
run on the RTL only, and the third-edge case of a fall within a flop's
setup time is not simulated.
