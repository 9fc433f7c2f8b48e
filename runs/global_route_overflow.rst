Global-route overflow at the frame-bank channels
================================================

Global routing of run20 ended at 1,390 tracks over the adjusted capacity.
The first layout of the RTL after the pairing change (run21, commit
``43a71bd``, the floorplan of run20) ended at 641, all but a few dozen of
them horizontal, inside the east end of the four frame-bank channels and at
their mouths.

.. list-table::
   :header-rows: 1

   * - channel (banks)
     - horizontal overflow
     - vertical overflow
   * - 0 and 1
     - 201
     - 24
   * - 2 and 3
     - 119
     - 4
   * - 4 and 5
     - 166
     - 32
   * - 6 and 7
     - 66
     - 0

The congestion report puts the excess in every gcell row of a channel, at
two gcell columns near its east end (x = 850 and 880 um, the channel ends at
895 um), by 2 to 7 tracks over a capacity of 30. So the cause is the number
of nets that cross the channel's height there, not a crowded corner. A
count of the nets in those gcells of channels 0 and 1 gives 938 nets, of
which 95 are the lanes' interpolation nets, 58 the banks' read data and
address nets and 758 nets between unnamed gates. The cells on those nets
lie in the register bands along the banks' pin edges: in the east 195 um of
that channel's bands the placement holds 468 cells, of which 102 are the
banks' capture registers and 68 tie cells, and the rest lane logic and
repair buffers (160 ``remap`` and 108 ``rebuffer`` cells). Along the whole
channel, rows 2 to 4 of each band hold 80 to 265 such cells a row.

Three changes were tried, each judged at global route on the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup after the tree (flow estimate)
     - verdict
   * - run21
     - none (floorplan of run20)
     - 641
     - +0.44 ns
     - best
   * - run22
     - the band rows outside the capture registers and ties are blocked, and
       each east mouth is held at 50% density
     - 2,146 (channels 0 to 3: 153; 4 to 7: 1,941)
     - -1.01 ns
     - rejected
   * - run24
     - the rows of each channel's blocked middle are cut back, which takes
       away the rails and the strap via stacks there
     - 1,221 (channels 2 and 3: 892)
     - -0.52 ns
     - rejected
   * - run25
     - the 153 write-bus registers of the frame ingest are fixed in the strip
       west of the column, at its middle
     - 3,500 (vertical, in the west strip: 1,760)
     - -1.75 ns
     - rejected

Run22 cleared channels 0 to 3, which shows that the cells in the bands were
the load there, but the frame ingest's input path then crossed channels 4 to
7: the frame pins are on the west edge, beside the column, and in run22 the
nets from the input registers crossed those channels in both directions
(132 unnamed nets, 73 bank nets and 36 skid-buffer nets ran from west of
x = 600 um to east of x = 900 um in channel 6 and 7's mouth). Holding the
input registers in the west strip by a placement region failed in detailed
placement (run23: 267 repair buffers found no legal site), since the
detailed placer keeps other cells out of a region. Fixing the write bus in
the strip (run25) moved the load into the strip itself, whose 90 um carry
the bus to all four channels.

The overflow stays a miss (``signoff/pending``, ``global_route_overflow``).
Its cause is the frame ingest's traffic across the bank column, whose input
pins stand on the west edge and whose window and write logic sits east of
it; a layout that crosses the column once, over its north end, would need
the frame pins moved to the north-west corner. Detailed routing of run21
completes with no violation, and the route repair and sign-off read the
extracted wires.

Run38 let neighbouring tied SRAM pins share their tie cells, which took 2,115
of the 2,154 single-pin ties out of the tie rows of the bands, and global
routing's overflow fell from 1,123 tracks (run37) to 254; run39 ended at 204
(:doc:`area_recovery`). The first routes overflowed 56,942 tracks against
70,677, so the ties' short nets had taken room that the bank nets then found.
Of run39's 204 tracks, 49 are left at the east mouths of the frame-bank
channels and 153 at the west mouth of the tile cache's first channel (x 2,330
to 2,440 um, y 270 to 420 um), where the cache's read and write multiplexers
meet (shown then in ``final_congestion.png``, which now shows run56). The
overflow is still not zero and stays listed.

Release 1.3
-----------

Run45 kept the design's tracks and ended at 98 tracks. Run46, the release
layout of the same gated RTL with three lane arrays packed (which renamed
their registers and so moved the placement), ended at 234: the first routes
overflowed, and the router moved the upper layers to closer tracks of its
own, as in run41 (``tools/route_capacity.tcl``). Of the 234 tracks, 225 lie
between x = 800 and 1,200 um, at and just east of the east mouths of the
frame-bank channels (138 inside x = 800 to 960 um), and 5 at the tile
cache's west mouth; the cause is the frame ingest's traffic across the bank
column, as above. Run47 routed the same placement with the router held to
the design's tracks and ended at 344, so holding the tracks does not help
here, and the flow was left as in run46. The release layout's overflow is
above release 1.2's 204 and stays listed; detailed routing of run46 ends
with no violation, and sign-off's routing, DRC and LVS checks pass.

Release 1.3.1: the placer's routability aim
-------------------------------------------

Run46's overflow is not the bank nets alone. The cells in the gcells of its
tightest area (x 880 to 1,100 um, y 1,250 to 1,420 um, at channel 2's east
mouth) are 1,097 ``a22oi``, 234 ``nand4`` and 558 buffers among 2,385; traced
through their fan-out and fan-in, the ``a22oi`` cells lie between the banks'
capture registers (``rdata_q``) and the crossbar's return registers
(``lane_ret_data``), under the select registers ``bank_d2``: they are the
crossbar's read-return multiplexer, eight banks into every lane's return
word. In run45 the return registers were spread over y 100 to 1,300 um and
the same box held 1,434 cells, 264 of them ``a22oi``; in run46 the placer
put them north, at y 900 to 1,500 um, and packed the multiplexer at one
mouth. Global placement reported its own routing
estimate at the end at 1.079 of its target in the top 1% of the die, and
the router found 125% of what detailed routing can fill at the tightest
gcell.

Four layouts of run46's netlist were judged at global route (``make cts``
and the global-route step, in clones beside the checkout):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at the first route (tracks)
     - after the repairs on global routes
     - setup at global route (flow estimate)
     - verdict
   * - run46
     - none
     - 234 (tightest 979, 1,339 um)
     - 267
     - +0.08 ns
     - the release 1.3 layout
   * - run48
     - rows 80 um east of each channel's mouth held at 20% density
     - 236 (tightest 1,008, 1,339 um)
     - 498 after the first repair (stopped there)
     -
     - rejected: the multiplexer moved 30 um east with its overflow
   * - run49
     - a strip 100 um wide east of the bank column held at 45% density
     - 364 (tightest 1,051, 1,181 um)
     - 365 after the first repair
     - (after the tree +0.30 ns)
     - rejected: the cells pushed out of the strip packed beyond it
   * - run50
     - placement aims route demand at 0.9 of capacity, and run48's keep-outs
     - 30
     - 127
     - +0.31 ns
     - rejected: the keep-outs add no gain that holds after repair
   * - run51
     - placement aims route demand at 0.9 of capacity
     - 44
     - 82
     - +0.26 ns
     - taken

The placer swells the cells in gcells whose estimated route demand is above
its aim, and spreads them; at the default aim of 1.0 it stopped with its top
1% at 1.08 of the aim. At 0.9 the multiplexer stays at the same mouth, but
less packed: the box above holds 2,157 cells after the tree, 1,006 of them
``a22oi``, against run46's 2,385 and 1,097, and run46's gcells were over by
only one to four tracks each. The keep-outs only moved the cluster, so the
cause was the cluster's density and not the cells at the mouths. Run51 is
the release layout of 1.3.1, built again as run52 with the same figures;
its figures after detailed routing are in the run index. Run52's first
route overflowed in 39 gcells (44 tracks): three small groups, two at the
east mouths of frame-bank channels and one at a west mouth of the tile
cache.

The overflow judged by the route checks
---------------------------------------

From release 1.3.1 on, ``make route-checks`` (run by ``make ci`` and ``make
signoff``) reads the global router's congestion reports of the first route
and of each repair that follows it (design, timing, power), sums the excess
tracks of every overflowing gcell edge, and fails when the largest sum is
over the specification's 204 tracks and ``signoff/pending`` has no
``global_route_overflow`` row. A missing report, or an entry that it cannot
parse, fails the check. On run52 (run51's layout inputs, built again) it
read 44 tracks at the first route, 93 after the design repair, 82 after the
timing repair and 44 after power recovery, and passed with the row removed.
Given the design repair's report five times over (465 tracks) it failed,
and with the row present it passed the same input; a missing report and a
report whose excess figures were garbled each failed with an error.

The tile cache's bands
----------------------

The first layout of the RTL of commit ``c97abfe`` (run54, three port faults
mended in the ring and the frame input, hold margin 65 ps) overflowed 208
tracks at the first route, 232 after the design repair and 238 after the
timing repair, so ``make route-checks`` failed. None of the changed units
lies near the excess: 123 of the 208 tracks sit at the west mouth of the
bottom tile-cache channel (x 2,318 to 2,332 um, y 200 to 500 um), the rest
at the frame-bank channels' east mouths as before. The 636 nets in those
gcells were traced to their pins in the final DEF. 504 of them run from a
cell inside the channel to a cell west of the macro column, and only 25
reach the ports beyond the column. The channel's two bands held 1,879
cells: 211 of the tile cache's registers, 687 unnamed gates (312 of them
``a22oi``, the read and write multiplexers) and 664 repair buffers. The
frame banks' bands keep only their own cells since run23; the tile cache's
bands did not, so the placer and the repair filled their gaps with logic
whose nets all leave through the mouth. Run52 had the same bands, and its
placement happened to put less there (44 tracks).

The band rule of the frame banks was applied to the tile cache's four
macros (``flow/macros.tcl``, commit ``b07ea0d``), with the same window at
the clock pin, and judged on the same netlist:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at the first route, after design, timing and power repair (tracks)
     - cells in the bottom channel
     - setup, hold after the route repair (flow, func)
   * - run54
     - none
     - 208, 232, 238, 208
     - 1,879
     - +0.061 ns, +0.031 ns
   * - run55
     - tile cache bands keep only their own cells
     - 22, 38, 32, 22
     - 624
     - +0.085 ns, +0.032 ns

A partial blockage at 50% over the cache bands was tried beside it and
stopped in detailed placement, since the fixed capture registers lie under
it. Run55's detailed routing had no violation, and its utilization is
66.1%.

The release layout of 1.4, run56 (``make signoff`` in a clean clone of
``04c3d23``), has run55's overflow: 22 tracks at the first route, 38 after
the design repair, 32 after the timing repair and 22 after power recovery.
The picture ``final_congestion.png`` marks its 19 overflowing gcells of
the first route, at two frame-bank channels' east mouths and east of the
tile cache's column, beside the tile stream pins.

Release 1.5
-----------

The release layout of 1.5, run57 (``make signoff`` in a clean clone of
``4240274``, the RTL of ``e1131d5`` with release 1.4's settings), overflows
43 tracks at the first route, 70 after the design repair, 75 after the
timing repair and 43 after power recovery (``make route-checks``), within
the 204 of release 1.2. The first route's tightest gcell holds 115% of what
detailed routing can fill, at the same tile cache column as run56's (114%),
and its routing estimate at the end of global placement is 1.134 of the aim
in the top 1% of the die (run56: 1.118). ``final_congestion.png`` marks the
39 overflowing gcells of the first route, at three frame-bank channels' east
mouths and at the tile cache's column. The change from run56's 22 tracks was
not traced to a cause; the RTL change moves two flip-flops' reset, and
synthesis gives 74 cells more (119,493 against 119,419).
Detailed routing has no violation.


Releases 1.6 and 1.7
--------------------

The release layout of 1.6, run59 (``make signoff`` in a clean clone of
``21fc341``), overflows 23 tracks at the first route and at most 111 after
the repairs. The release layout of 1.7, run61 (a clean clone of
``0b3531c``, the RTL of ``1d19e3a`` with the same settings), overflows 19
tracks at the first route, 32 after the design repair, 30 after the timing
repair and 19 after power recovery (``make route-checks``), within the 204
of release 1.2. ``final_congestion.png`` now marks run61's 18 overflowing
gcells of the first route (``scripts/congestion_picture.py``), at the east
mouths of the frame-bank channels and beside the west column of SRAMs; the
layout pictures ``final_layout.png`` and ``eco_layout.png`` are run61's GDS
of the base and of the late change (``scripts/gds_picture.py``). The moves
between these layouts were not traced to a cause. Detailed routing has no
violation on either.
