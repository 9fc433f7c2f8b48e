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

Run33 kept the east mouths of the frame-bank channels at half density (a
partial blockage 60 um deep, as the tile cache's west mouths have at 40%).
Global routing then overflowed 1,002 tracks (run32 1,237), and sign-off read
+0.0499 ns setup and +0.0870 ns hold on the base, with clocks and electrical
passing; the late change in two rounds failed at 3 pins (worst
``load_slew66538/A``, 1.026 ns).

The late change in rounds
-------------------------

The change now repairs 20% under the limit, and runs in rounds: each round's
result is extracted as sign-off extracts it, and the next round starts by
timing it; the first result that a round finds clean (no slew over the limit,
setup and hold at 0.02 ns or more) is the change (``eco/eco.mk``). The first
figures of each round, on the slow and fast corners together::

   run32  round 1: 610 slew violations, setup +0.0367, hold +0.0494 ns
          round 2:  76                  -0.5137        +0.0438
          round 3:  15                  -0.1719        +0.0436
          round 4:   2                  +0.0714        +0.0436
          round 5:   0                  +0.0714        +0.0436  clean: round 4's result
   run33  round 1: 717                  +0.0350        +0.0671
          round 3:  27                  -2.3884        +0.0585
          round 6:   4                  -9.5507        +0.0578  not clean after six rounds

On run33 each round buffered the long net of one ``sg13g2_nand3_1``
(``_183818_``, to a tile-cache data input) anew with a ``wire`` buffer 380 to
560 um away from it, whose wire then read over 1.1 ns; setup on that path fell
further every round. That layout was not kept, and the mouths are back at
full density. On run32 the change's sign-off checks ``frozen``,
``electrical`` and ``slack`` passed (1,575 cells added, 7 resized, none moved;
setup +0.0732 ns, hold +0.0434 ns at 60 ps). That the change's repair can
chase one net away from a weak driver, as on run33, stays a known weakness.
