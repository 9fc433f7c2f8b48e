Detailed routing
================

Run5 took the RTL of commit ``75df6a0`` with the flow of commit ``0365a42``
(SRAM read-data nets left unbuffered, 30% adjustment on Metal2 and Metal3)
from the floorplan to detailed routing.

Placement came out differently from run4 on the same RTL. After setup repair
at placement, lane 0's interpolator missed by 2.90 ns, where run4 had met it:

::

   g_lane[0].u_warp_lane.u_interp.bottom[10]$_DFF_P_/D   7.42   10.32   -2.90 (VIOLATED)

The path selects a sample from the held bank words and multiplies it by the
beam weight in one stage, and the lane's cells are spread between the bank
crossbar on the west and the tile cache on the east, so the result depends on
where the placer puts them. Either a register between the select and the
multiply, or a region for each lane, is the fix for the next run. After the
clock tree the worst setup slack was -2.73 ns (placement parasitics), and
after global routing and its repair -0.119 ns, with hold met at the slow
corner.

Global routing ended at 15,607 tracks over the adjusted capacity on 7,609
gcell edges, 192 of them with more wires than free tracks, against 39,572 and
90 in run4:

::

   Metal1          120168         43546           36.24%            13 /  0 / 5693
   Metal2          863742        258982           29.98%             0 /  6 / 1178
   Metal3         1015315        348937           34.37%             7 /  0 / 5195
   Metal4         1224100        358755           29.31%             0 /  4 / 1365
   Metal5         1694949        393297           23.20%             4 /  0 / 2176
   Tightest area (2304.0, 360.0) (2332.8, 388.8) um: 148% of what detailed routing can fill

Detailed routing was started against the rule of starting only with no
overflow, to learn where it ends. The violation count fell by iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 1
     - 103,165
   * - 2
     - 96,402
   * - 3
     - 80,622
   * - 4
     - 56,741
   * - 5
     - 42,974
   * - 6
     - 24,678
   * - 7
     - 11,675
   * - 8
     - 6,012
   * - 9
     - 4,614
   * - 10
     - 3,819
   * - 11
     - 3,174
   * - 12
     - 2,724
   * - 13
     - 2,461

The run was stopped after the thirteenth iteration, at 2,461 violations and
falling by about 10% an iteration, so no clean routed database or GDS exists
yet.

Most of the overflow is on Metal1, which carries the rails and which the
flow lets signals use, and on Metal3 south of the east column, below the tile
cache's pin channels.

Run6 tried signals on Metal2 to Metal5 only, from the CI placement of commit
``637200f``. The clock tree step ended at -0.31 ns of setup slack, but global
routing stopped with congestion (GRT-0116): 26,693 tracks of overflow, the
tightest area at (115.2, 748.8) um in a frame bank's pin channel at 250%,
and 6.2% of the die above 100%. Metal1 is needed in the pin channels, so the
flow keeps it. Wider pin channels, or fewer signals through them, are the
next step.
