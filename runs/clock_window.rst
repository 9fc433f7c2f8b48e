Clock windows and channel mouths
================================

Run31 laid out commit ``7c6f755`` again, from synthesis on, and ran the
sign-off checks ``clocks``, ``electrical`` and ``slack`` on the base and on
the late change (``signoff run --only``). Electrical passed on the base, as
the route repair's 5% slew margin intended; the clock-pin slew at the typical
corner failed again::

   fail slew/func/typ_1p20V_25C: 325.39 ps (at most 150),
        g_lane[3].u_warp_lane.held_data[2][30]$_DFFE_PP_/CLK; 7 of 18233 pins over

Cause
-----

The seven pins' leaf nets were read with the typical Liberty and sign-off's
typical SPEF. Each reaches one or two registers that stand 440 to 970 um from
their leaf driver::

   clknet_leaf_64__000979_  sg13g2_inv_8 at (511, 1298)  held_data[2][30]    839 um  0.326 ns
   clknet_leaf_644_clk      sg13g2_buf_8 at (908, 818)   lane_ret_data[947]  971 um  0.320 ns

Comparing the placed, clock-tree and routed DEFs, those registers had been
placed by the global placer in the 40 um clock windows that the register
bands keep open at each frame bank's clock pin (x = 477 to 509 um), and the
clock tree's buffers for the bank then took the window. Legalization pushed
the registers to the nearest free sites, which lie outside the fully blocked
channel: ``lane_ret_data[947]`` moved 547 um, ``held_data[2][30]`` 424 um;
ten registers moved over 100 um, all from the windows. The route repair then
upsized the three leaf drivers whose nets spanned over 300 um, and each of
them, no longer fitting, moved 430 to 500 um in its turn. The clock-tree
stage moved 73,633 cells in all.

Fix (run32)
-----------

The floorplan now blocks the window for the placer as separate one-row
blockages, and a hook ahead of the clock tree (``flow/pre_cts.tcl``) removes
them, so the window is empty when the tree places the bank's buffer. The
route repair no longer upsizes leaf drivers by span.

.. list-table::
   :header-rows: 1

   * - figure
     - run31
     - run32
   * - cells moved by the clock-tree stage
     - 73,633
     - 4,753
   * - registers moved over 100 um by it
     - 10
     - 0
   * - clock-pin slew, typical corner (sign-off ``clocks``)
     - 325.39 ps at 7 pins (FAIL)
     - passed
   * - setup / hold, sign-off ``slack``
     - not run on the base
     - +0.0505 / +0.0692 ns (passed)
   * - global-route overflow
     - 1,117 tracks
     - 1,237 tracks

The late change's transition limit
----------------------------------

On run31 the late change's ``electrical`` check failed with 17 pins over
0.8 ns (worst ``load_slew66903/A``, 1.153 ns), on run32 with 10 (worst
``load_slew60874/A``, 1.269 ns). The failing pins are chains of one-drive
buffers that the change's second round added at the frame banks' east channel
mouths (x = 900 to 935 um): ``load_slew60919`` at (903, 839) drives
``load_slew60874`` at (907, 714), and that net was routed round the crowded
mouth. The round's estimate had them under 0.8 ns; nothing re-extracted them.

Run33 keeps the east mouths of the frame-bank channels at half density (a
partial blockage 60 um deep, as the tile cache's west mouths have at 40%).
Global routing then overflowed 1,002 tracks (run32 1,237), sign-off read
+0.0499 ns setup and +0.0870 ns hold on the base, clocks and electrical
passed, and the late change failed at 3 pins (worst ``load_slew66538/A``,
1.026 ns). The change now also repairs 20% under the limit and runs a third
round on the second round's extracted parasitics.
