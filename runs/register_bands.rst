Register bands and the clock window
===================================

Run26 laid out commit ``00021b4`` with run21's floorplan scripts. After the
route repair, final timing read -3.683 ns at the slow corner, all of it in
lane 3's interpolation::

   g_lane[3].u_warp_lane.u_interp.top[15]$_DFF_P_/D     9.49   13.17   -3.68 (VIOLATED)
   g_lane[3].u_warp_lane.u_interp.bottom[15]$_DFF_P_/D  9.43   13.10   -3.66 (VIOLATED)

The path from ``u_interp.s10_q[1]`` passes 45 gates, and their placement
runs along the free rows of channel 2/3's register band from x = 107 to
917 um at y = 835 to 866 um (``remap`` and ``rebuffer`` cells of the
placement's repair, legalized into the band's gaps). One net of that path
loads 0.243 pF and its inverter takes 0.95 ns. A band is five rows tall and
784 um long, so logic placed in it lies in a line.

Run27 blocked each band's gaps, keeping its capture registers and ties with
a margin of four sites. The lanes' logic left the bands, and final timing
read -0.418 ns, now in bank 5's read::

   u_frame_store.g_bank[5].u_sram.u_macro/A_CLK   clock network delay 2.757 ns
   u_frame_store.g_bank[5].u_sram.rdata_q[49]     clock network delay 1.618 ns (capture)

The bank's clock buffer could no longer stand beside the clock pin in the
channel, and the clock reached the macro 1.1 ns after its capture registers,
against a clock-to-output of 6.8 ns. Run28 keeps a 40 um window open in every
band row at the macro's clock pin.

.. list-table::
   :header-rows: 1

   * - run
     - setup after the clock tree (flow)
     - final timing, func slow
     - final timing, hold fast
     - global-route overflow
   * - run26
     - -2.55 ns
     - -3.683 ns
     - +0.035 ns
     - 1,392
   * - run27
     - -0.19 ns
     - -0.418 ns
     - +0.050 ns
     - 1,507
   * - run28
     - +0.19 ns
     - +0.026 ns
     - +0.097 ns
     - 1,141

Run27 and run28 also place the frame input pins beside the top frame bank
(``flow/pins.tcl``), so that the input bus crosses the column over that bank.
The overflow at the channel mouths stays (:doc:`global_route_overflow`).
