First whole sign-off run
========================

The ``signoff`` command ran whole (``signoff run signoff/pollino_mos.toml``)
on run13, the first clean-routed layout (RTL of commit ``5e70a63``, flow of
commit ``caa3dd2`` with the SRAM's layout named for the GDS merge). It took
about 50 minutes. Every check ran to a verdict; none crashed. The verdict was
SIGNOFF FAIL, with 24 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or failing item
   * - lock, design, bench, coverage, mutants, size, equiv, structure
     - pass
     - lines 99.5%, branches 98.5%, mutants 28 of 30 and 15 of 20
   * - placement, macros, grid, routing, antenna
     - pass
     - 0 router violations, 9,573,000 um of signal wire, 1,160,266 vias
   * - drc, lvs
     - pass
     - 0 DRC violations (kit deck, extra rules off)
   * - parasitics, corners, gatesim, exceptions, constrained, sdc
     - pass
     -
   * - power, ir
     - pass
     - 136.6 mW on the workload; static drop 2.09 mV, 0.17%
   * - goals
     - pass
     - die 6,982,566 um2; frame 22,331 cycles
   * - slack
     - fail
     - see below
   * - clocks
     - fail
     - port skew 0.509 ns (limit 0.5); clock-pin slew 171 ps at the
       typical corner (limit 150 ps) on 2 of 18,010 pins
   * - electrical
     - fail
     - 15 pins over the 1.2 ns slew limit at the slow corner, worst 1.72 ns
   * - crossings
     - fail
     - the core reset synchronizer's first stage fed two registers
   * - rtl
     - fail
     - see below
   * - record
     - error
     - ``runs/signoff.csv`` did not exist yet

Slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow (1.08 V, 125 C, max RC)
     - -0.513
     - +0.239
   * - func
     - typical
     - +2.080
     - +0.121
   * - func
     - fast (1.32 V, -40 C, min RC)
     - +2.792
     - +0.050
   * - shift
     - slow
     - -5.016
     - +0.239
   * - shift
     - typical
     - -3.774
     - +0.121
   * - shift
     - fast
     - -3.099
     - +0.050

Report lines
------------

::

   fail setup/func/slow_1p08V_125C: -0.51329 ns (at least 0), u_frame_ingest.beat_index[6]$_DFFE_PP0P_/Q
        to u_frame_ingest.row_sum[15][2][4]$_DFFE_PP_/D; 5 of 37739 endpoints miss, by 0.6995 ns in all
   fail output_setup/shift/slow_1p08V_125C: -5.0162 ns (at least 0), rst_n to tile_in_tready
   fail port_skew/func/slow_1p08V_125C/clk: 0.50923 ns (at most 0.5),
        g_lane[2].u_warp_lane.u_interp.bottom[4]$_DFF_P_/CLK at 2.457, mean 1.948
   fail slew/func/typ_1p20V_25C: 170.94 ps (at most 150), u_frame_ingest.skid_data[27]$_DFFE_PP_/CLK
   fail slew/func/slow_1p08V_125C: 15 pins over; worst u_frame_ingest.row_sum[14][1][1]$_DFFE_PP_/SCD
        1.724 ns (at most 1.2)
   fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed one
        flip-flop of its own clock and nothing else, and feeds u_core_reset.stage2, u_core_reset.stage2_port
   fail registers: 7186 of 17812 registers' next states differ from the RTL

Causes and fixes
----------------

* In shift mode the reset synchronizer's scan bypass carried ``rst_n`` through
  to ``tile_in_tready``, a path that the 8 ns reset bound and the 10 ns
  output budget of that mode cannot both hold. The port's ready now takes
  the synchronizer's last stage with no bypass, which also removes the second
  copy of the last stage that the crossing check rejected (commit
  ``e28011b``).
* The flow's estimates lack sign-off's 12% of extra capacitance at the slow
  corner: its final report gave +0.06 ns where sign-off gave -0.51 ns, and
  its slew repair left nets that sign-off reads at 1.72 ns. Raising the
  flow's layer capacitances by 12% with repair margins (runs 14 to 16) made
  the repair buffer twice as much; the lanes' interpolation then missed by
  1 to 5 ns at placement, and run15's global routing overflowed again
  (1,164 nets across one frame-bank channel's edge, 229 of them tie nets
  that the repair had moved). Registering the lane's range product (runs 15
  to 17) made that stage slower, since synthesis gave the product a slow
  final adder. Both were taken back, and the SRAM ties are now kept from the
  repair. The remaining setup and slew misses are left to a repair on the
  routed database with extracted parasitics, which has not been written yet.
* During this run the working tree's reset synchronizer was edited for a few
  minutes, and the synthesized netlist in the build folder was rewritten by a
  new synthesis, while the rtl check was reading its inputs. Its failure
  (registers without a partner in the tile cache and the tile sequencer) is
  therefore not taken as a finding; the next whole run repeats it.
* The port skew (9 ps over) and the two clock pins over 150 ps at the
  typical corner are left to the next layout's clock tree.

What was not run: the scan shift simulation and the other own checks ran on
the placed netlist only (:doc:`index`), and ``runs/signoff.csv`` is written by
the next whole run.
