Trial synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with an 8 ns
clock, once for each lane count, at commit ``0fac963`` with ``LANES`` edited in
a scratch copy of the package. The figures are the synthesis tool's own
summary, with its estimate of wires and clock tree.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - cell area (mm2)
     - estimated slack (ns)
   * - 3
     - 135,052
     - 21,049
     - 2.11
     - +0.14
   * - 4
     - 160,620
     - 23,546
     - 2.47
     - +0.28
   * - 6
     - 210,100
     - 28,603
     - 3.13
     - -1.30

Cell area is the total less the fifteen macros (2.25 mm2). A run at four
lanes without the clock-gating option gave 161,651 cells and missed the clock
by 1.03 ns in the lane interpolator, so the slack column varies by a few tenths
of a nanosecond from build to build.

Each lane blends 0.75 to 0.91 cells a cycle in its unit bench with six lanes
sharing the banks and 20% of requests refused. The warp of 32 full tiles needs
about 3 cells a cycle to keep the frame within 24,000 cycles, so three lanes
sit at the edge of the budget and four is the least count with margin.
``LANES`` is set to 4.

No lane count meets both targets. Every unit came out 1.5 to 2.6 times the
plan's estimate, and registers alone take 1.13 mm2 at four lanes. With scan
flip-flops (14 um2 more each) and clock-tree and repair growth, the placed cell
area is expected near 2.9 mm2, which puts the die at 66% utilization near 8.3
mm2 against the 7 mm2 limit. This stays open in the pending list. The next step
is area reduction inside the lane, the FFT engine, the correlator and the
control units, without change of function.

.. list-table:: Flip-flop area by unit at four lanes
   :header-rows: 1

   * - unit
     - flip-flops
     - flip-flop area (mm2)
   * - four warp lanes
     - 8,572
     - 0.420
   * - ``fft_engine``
     - 4,945
     - 0.242
   * - ``phase_correlator``
     - 2,648
     - 0.130
   * - ``frame_ingest``
     - 1,547
     - 0.076
   * - ``tile_sequencer``
     - 1,483
     - 0.073
   * - ``bank_crossbar``
     - 1,144
     - 0.056
   * - other units
     - 3,209
     - 0.156
