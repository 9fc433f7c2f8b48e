Testbench from random start states
==================================

The first whole sign-off of release 1.6's RTL (run58, a clean clone of
``2ab0d87``) failed its mutant check before any mutant was drawn. The check
runs the testbench on the RTL as Yosys reads it, and the run ``reset_min``,
which starts from random register values, wrote wrong map tiles there::

   ERROR mutants      0 of 1 items passed, 63 s
           error run: with no mutant on, run test=reset_min,seed=11,verilator+rand+reset+2,verilator+seed+11 of pollino_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR dma: tile y 281 x 281 has checksum e0e4ad2fcece0f4b, which the model does not give

The same run passed on the RTL as written, so the start state decided it.
The sign-off's build of the RTL was run with start states 1 to 40
(``+verilator+seed+N``): release 1.5's RTL and ``2ab0d87`` both failed 21 of
the 40, at the same states.

Cause
-----

The registers behind the 104 clock gates have asynchronous resets. In
simulation a register with such a reset is cleared at a falling edge of the
reset or at a clock edge while the reset is low. When the core's reset
synchronizer starts at 0, its output never falls, and a register behind a
gate that stays closed during the reset keeps its start state until the gate
opens. The lanes' gates are closed while a lane has no task, so a lane's
coordinate pipeline could start a frame with valid flags from power-up. In
silicon the reset clears those registers by level, and the gate-level runs
of the sign-off, whose cell models do the same, passed.

Fix
---

``clock_gate`` takes the core's reset and drives the cell's test enable
with ``test_enable | !reset_n``, so every gate is open while the reset is
asserted (specification, Register clock gating). Giving the reset
synchronizer a start value of 1 in a scratch copy had the same effect in
simulation, which confirmed the cause, but has no meaning in silicon.

``make reset-states`` builds the testbench with the kit's SRAM models through
the simulator's Verilator front end and runs ``reset_min`` from start states
1 to 40. ``make reset-states-negative`` plants the gates without the reset
term. Both run in CI. The sign-off's own SRAM models give other start
states than the kit's, so the counts differ.

.. list-table::
   :header-rows: 1

   * - RTL
     - sign-off's build, states 1 to 40
     - ``make reset-states``, states 1 to 40
   * - release 1.5
     - 21 failed
     - 4 failed (states 8, 20, 33, 36)
   * - ``2ab0d87``
     - 21 failed, the same states
     - not run
   * - gates without the reset term (negative)
     - not run
     - 4 failed, the same states
   * - ``8ba30e8``
     - 0 failed of 60
     - 0 failed

The other ten runs of the testbench pass on ``8ba30e8``. The cause was
found with the simulator's two-state trial mode on single modules
(``lane_cordic``, ``lane_scale`` and the correlator's pose failed) and
confirmed by the scratch start value.

The new mutant
--------------

The mutant check draws from each expression's text, and the gate's new
expression put mutant 103 (102 in release 1.7's draw) into the control draw. It ties lane 2's unit gate
open, so lane 2 is clocked in every cycle. The check's proof that a mutant
changes no output stopped at its fixed limit of about 20 s of CPU time, also
with ``patience = 16``, so the mutant survives and the control draw falls
to 13 of 20 caught, one below the bar::

   FAIL  mutants      1 of 2 items passed, 276 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

``make mutant-trace`` plants the mutant and hashes every output of the block
at every rising edge of ``clk`` and ``ring_clk`` over the testbench's eleven
runs, from a start of zeros. The hashes and edge counts equal the RTL's in
all eleven runs. A negative that holds every lane's column gates open
changes all eleven hashes. That is a trace over the testbench's inputs and
not a proof. The locked testbench cannot take a new test, and an extra bench
would not count at a release, so the item stays in ``signoff/pending`` with
a reason that starts with 'tool:', and both configurations end SIGNOFF OPEN
on it.

Not checked
-----------

The 104 gates' reset term was not traced in a gate-level simulation from
random start states. No proof shows that mutant 103 changes no output.
