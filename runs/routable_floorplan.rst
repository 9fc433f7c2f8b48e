Routable floorplan
==================

Runs 7 to 13 changed the floorplan until global routing fitted, and run13
was the first layout to route clean. Runs 7 to 9 used the RTL of commit
``637200f``; runs 10 to 13 used the frozen RTL of commit ``5e70a63``, whose
lane registers its samples ahead of the interpolation multiply. Each run went
from the floorplan to global routing in four to six minutes on eight threads.

Causes
------

Run5's detailed routing had stopped at 2,461 violations, 1,811 of them within
100 um of the west mouth of the lowest tile-cache channel. The placement there
was packed to 90 to 105% with the tile cache's read and write multiplexers
(282 ``a22oi`` cells in one 80 x 100 um area), so every wire of the channel
turned into a full area.

The congestion reports of the later runs, read by gcell and by net, showed
three more causes:

* Tie cells for the SRAMs' test inputs stay where tie insertion puts them in
  the floorplan, before the macros are placed, and the placer did not move
  them. In run11, 278 tie-low nets crossed the edge of one frame-bank channel,
  some from a macro 500 um away, and global routing stopped:

  ::

     [INFO GRT-1286] Routing has little room in the area from (115.2, 748.8) to (885.6, 885.6) um:
     862 nets must cross its edge, and at these settings the router counts 1010 tracks across it.

* The placer put lane registers (``held_data``), the crossbar's return
  multiplexers and repair buffers into the frame-bank channels, where the
  channel's own wires run (run12: 71 ``held_data`` nets and 160 gate outputs
  across one channel cut).
* Logic placed under the east column, and tile stream pins placed by the pin
  placer at the die's south-east corner, drew the tile stream along the south
  edge (run7: 999 tracks over in one 100 um bin).

Fixes
-----

* Frame-bank channels of 120 um and tile-cache channels of 150 um.
* Each channel holds only its capture registers, the tie cells of its macros'
  test inputs (now placed under their pins by the macro script) and two free
  rows. The rest of the channel is a full placement blockage.
* The 60 um in front of each west mouth of the tile cache and the strip beside
  the west column are held at low density; the strip under the east column is
  blocked.
* The tile stream pins lie on the east edge within the tile cache's height.
* The outline is the frozen one (6,686 sites by 566 rows).

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - result
   * - run5
     - 100 um channels (before)
     - 15,607
     - detailed route stopped at 2,461
   * - run7
     - wider channels, mouths held at low density on both columns
     - 17,068
     - stopped (GRT-0116), south edge under the east column
   * - run8
     - south-east strip blocked, stream pins beside the tile cache
     - 8,726
     - lane registers in the west strip
   * - run10
     - frozen RTL and outline, west strip 140 um
     - 26,863
     - stopped (GRT-0232)
   * - run11
     - west strip 100 um at low density
     - 17,772
     - stopped (GRT-0232), tie nets
   * - run12
     - ties under their pins, channels at half density
     - 25,426
     - stopped (GRT-0116), lane registers in the channels
   * - run13
     - channels free of logic
     - 1,324 before repair, 791 after
     - routed clean

Run9 (the frozen outline with the RTL before the lane stage) is left out of
the table: its lane paths missed by 3.5 ns after the clock tree, and the
25,769 buffers of that repair made its 18,569 tracks of overflow
meaningless for the floorplan.

Run13
-----

Run13 is the layout of commit ``caa3dd2`` (flow) on the frozen RTL. After the
clock tree, setup met with +0.30 ns and hold with the 0.1 ns margin (skew
143 ps at the slow corner). Global routing ended at 791 tracks of overflow,
1.3% of the die above 100%, the tightest area at 119%. Detailed routing went
from 77,098 violations to 42 in its first iteration and to none in its
fourth. The flow's final report, with extracted parasitics, gave a worst
setup slack of +0.06 ns. The GDS merge first stopped on an empty SRAM cell;
the flow now names the SRAM's layout. The picture is ``final_layout.png``.

Global-route overflow is not zero, which remains open. The first whole
sign-off run on this layout is recorded in :doc:`first_signoff`.
