Run20: the layout of the frozen RTL
===================================

Run20 took commit ``8c1fca7`` from a clean copy of the repository through
``make final`` on eight threads: synthesis, floorplan, placement, clock
tree, global and detailed routing, fill and the GDS merge. The settings are
those of run13 (:doc:`routable_floorplan`), with the SRAM test-input ties
kept from the repair.

Between run13 and run20 the RTL changed twice, each time for a sign-off
finding or a layout run:

* the port's ready takes the reset synchronizer's last stage without the
  scan bypass (the crossing check and the shift-mode output path of
  :doc:`first_signoff`);
* the lane's range interpolation is split over two stages by weight nibbles.

Runs 14 to 19 tried the layout estimates with sign-off's capacitance, repair
margins and a registered range product, and lost the lanes' interpolation by
0.5 to 5.3 ns after the clock tree, where the path was strung with dozens of
``rebuffer`` inverter pairs on a chain of about 55 gates:

::

   g_lane[2].u_warp_lane.u_interp.bottom[2] to u_interp.sample[4]   -5.299 (run18, after the clock tree)
   g_lane[1].u_warp_lane.u_interp.top[0] to u_interp.range_step_q[23]   -0.951 (run15)

With the nibble split, each stage holds two 17 x 4 products or one
three-term sum.

.. list-table::
   :header-rows: 1

   * - stage
     - run13
     - run20
   * - setup after the clock tree (flow, slow corner)
     - +0.30 ns
     - +0.51 ns
   * - clock skew, largest register slew (slow)
     - 143 ps, 118 ps
     - 107 ps, 103 ps
   * - global-route overflow
     - 791 tracks after repair, 1.3% of the die above 100%
     - 1,390 tracks, 0.6% of the die above 100%, tightest area 116%
   * - setup after global-route repair
     - +0.18 ns
     - +0.49 ns
   * - detailed routing
     - 77,098, 42, then 0 violations
     - 80,089, 6, 3, then 0 violations
   * - final report, extracted parasitics
     - +0.06 ns
     - +0.47 ns
   * - placed cells after the clock tree
     - 2.363 mm2
     - 2.377 mm2 (67.4% utilization)

The scan shift simulation (``make scan-sim``) on run20's final netlist
passed all seventeen chains (1,112 to 1,115 flip-flops on each ``clk``
chain, 422 on the ``ring_clk`` chain). The whole sign-off run on run20 is in
the README and in ``signoff.csv``.
