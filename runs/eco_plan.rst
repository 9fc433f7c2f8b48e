ECO revision: 60 ps hold uncertainty and 0.8 ns transitions
===========================================================

The next stepping of Pollino-MOS keeps the frozen RTL and the routed layout
of run20 (:doc:`run20`) and tightens two limits: hold uncertainty goes from
40 to 60 ps and the core-net transition limit from 1.2 to 0.8 ns, in both
modes, at the slow corner and with hold also at the fast corner. Setup at
125 MHz with 240 ps uncertainty and every other base limit stay as they
are. The revision is a script on the routed base database (``eco/eco.tcl``,
built by ``make eco`` from ``eco/eco.mk``) with the clock tree and the
placement frozen. At most 3% of the base's 150,177 placed cells may be added
or resized, which is 4,505 instances, and hold buffers must stay under 2% of
the cell area after the change.

The base was timed for this record on run20's ``5_route.odb`` with the
sign-off extraction of that layout (run20's ``parasitics/*.spef``), one
corner at a time, with the ECO constraints ``eco/constraints/func.sdc`` and
``shift.sdc``. The worst hold slack at the fast corner came out the same in
the layout tool and in OpenROAD (+16.2 and +16.4 ps).

Hold at 60 ps
-------------

No endpoint misses hold at 60 ps, in either mode, on either clock, at
either corner. Run20's sign-off found +36 ps at the fast corner with 40 ps
of uncertainty, and the extra 20 ps leaves +16 ps. Two endpoints, both SRAM
data inputs on ``clk``, lie under 30 ps:

::

   hold  +0.0162  u_tile_cache.g_macro[1].macro.u_macro/A_DIN[59]  from u_map_dma_port.input_buffer.out_data[123]  (fast)
   hold  +0.0191  u_tile_cache.g_macro[0].macro.u_macro/A_DIN[44]  from u_map_dma_port.input_buffer.out_data[44]   (fast)

.. list-table:: Hold endpoints at the fast corner, 60 ps uncertainty
   :header-rows: 1

   * - kind
     - func: checked
     - func: under 30 ps
     - shift: checked
     - shift: under 30 ps
     - failing
   * - scan links (``SCD``)
     - 18,194
     - 0
     - 18,194
     - 0
     - 0
   * - functional short paths
     - 17,754
     - 0
     - 17,754
     - 0
     - 0
   * - SRAM inputs
     - 1,780
     - 2
     - 1,780
     - 2
     - 0
   * - input and output ports
     - 675
     - 0
     - 18,914
     - 0
     - 0
   * - synchronizers and reset removal
     - 1,736
     - 0
     - 1,736
     - 0
     - 0

The counts come from run20's sign-off list of endpoints with 20 ps taken off
each hold slack, and timing at 60 ps gave the same worst ends. In shift mode
``scan_en`` is free, so every flop's ``SCE`` counts as a port path. At the slow corner the worst hold slack is +126 ps.

Transitions at 0.8 ns
---------------------

At the slow corner 522 pins on 203 nets exceed 0.8 ns in func mode and 512
pins on 198 nets in shift mode, where the shift nets are a subset. Neither
the typical nor the fast corner has one. The worst are:

::

   _148472_/A2                                               0.8000    1.1280   -0.3280 (VIOLATED)
   u_frame_store.g_bank[1].u_sram.rdata_q[3]$_DFF_P_/SCD      0.8000    1.1256   -0.3256 (VIOLATED)
   u_bank_crossbar.lane_ret_data[946]$_DFF_P_/Q               0.8000    1.0727   -0.2727 (VIOLATED)

.. list-table:: Nets over 0.8 ns at the slow corner, func mode
   :header-rows: 1

   * - kind
     - nets
     - pins
     - worst (ns)
     - median wire (um)
   * - along a frame-bank or tile-cache pin channel
     - 67
     - 165
     - 1.128
     - 256
   * - north-south in the crossbar band
     - 80
     - 180
     - 1.044
     - 280
   * - east-west across the band
     - 28
     - 56
     - 0.988
     - 187
   * - fanout of four loads or more
     - 15
     - 94
     - 0.932
     - 479
   * - elsewhere
     - 13
     - 27
     - 0.979
     - 585
   * - SRAM pins
     - 0
     - 0
     -
     -

176 of the 203 drivers are size 1. Most are gates with no larger size in the
kit (71 ``nand4_1``, 24 ``a22oi_1``, 8 ``o21ai_1``), and the others are
capture and lane registers, ``buf_1`` and ``inv_1``. The channel nets carry
frame-bank read data and frame-ingest logic east to the band.

Room
----

Cells and macros fill about 68% of the core, but the frame-bank channels are
nearly full. The free area below is the filler area of run20's routed DEF
in the rows that may hold cells (the middle of each channel is blocked).

.. list-table:: Free area by region
   :header-rows: 1

   * - region
     - cells (um2)
     - free (um2)
     - free share
   * - frame-bank channel 0/1
     - 26,556
     - 5,599
     - 17.4%
   * - frame-bank channel 2/3
     - 34,443
     - 602
     - 1.7%
   * - frame-bank channel 4/5
     - 31,306
     - 996
     - 3.1%
   * - frame-bank channel 6/7
     - 32,006
     - 183
     - 0.6%
   * - tile-cache channels 0/1 and 2/3
     - 51,219
     - 11,841
     - 18.8%
   * - crossbar band
     - 426,587
     - 236,222
     - 35.6%
   * - center
     - 1,472,360
     - 841,589
     - 36.4%

For 67 of the 203 drivers the nearest gap of four free sites (one
``buf_1``) is more than 20 um away, and for the 16 drivers in channel 6/7 it
is 440 to 600 um away.

Plan
----

The transitions are repaired by buffers placed next to the drivers. Every
larger size of these drivers is wider than the cell, so a resized cell must
move where the rows are full, and a buffer costs the same single instance of
the budget. The base cells are therefore held in place during every repair,
and only new cells are legalized. The first row at each edge of the four
frame-bank channel blockages is opened to new cells, so that a driver in
channels 2/3, 4/5 and 6/7 finds room within a few rows. The middle of the
channel stays free for the wires along it.

Hold is repaired with a 30 ps margin at the receiving end of the path. The
unchanged nets carry sign-off's own extraction, so the margin only covers the
nets that the change makes or routes again. The repair's estimate of the
hold slack differed from the extracted one by less than 1 ps (+33.7 against
+33.6 ps), and the margin pads only the two SRAM inputs above.

Setup in run20 is +15 ps on ``u_frame_ingest.row_sum[15][0][9]``. In a
single-round trial the routing of the change moved that path by 37 ps, to
-23 ps, through a rerouted net and newly coupled neighbours, with no new cell
on it. Cells on paths under 50 ps may therefore be sized in place.

The change starts from ``5_route.odb``. The flow places no metal fill, so
run20's ``6_1_fill.odb`` is the same file, and the routed stage is the one
whose DEF (``routed.def``) is the frozen start of the sign-off comparison.
As planned on run20, the change ran in two rounds; since ``92f84c9`` it runs
in rounds until a round finds its start clean (:doc:`eco_run`). The first starts from the base and its
sign-off parasitics. Its result is extracted again, and the second round
repairs what the first round's own wires left, with those parasitics. The
estimates of new nets had a median error of 1%, but one in ten came out 26%
or more over the estimate, and up to 3.4 times, where a new wire detoured
along the band's west edge.

Result
------

``make eco`` on four threads builds the revision from an empty ECO build
folder in 8 minutes: 2 min 40 s to extract the base, 41 s for the first
round, 3 min to extract it, 32 s for the second round and 1 min for the final
report and the GDS merge. A second build gave the same DEF and netlist.

.. list-table:: Base (run20) at the new limits and the ECO, sign-off parasitics
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup, func, slow
     - +0.015 ns
     - +0.158 ns
   * - setup, shift, slow
     - +1.332 ns
     - +1.223 ns
   * - hold, func and shift, fast
     - +0.016 ns
     - +0.034 ns
   * - hold, func and shift, slow
     - +0.126 ns
     - +0.129 ns
   * - largest transition, slow
     - 1.128 ns, 522 pins over 0.8 ns
     - 0.797 ns, none over
   * - cells added, resized, moved
     -
     - 224, 1, 0 (0.15% of the base)
   * - hold buffers
     -
     - 3 ``buf_1``, 21.8 um2, 0.001% of the cell area

The first round inserted 213 buffers for the transitions with the test inputs
free and 5 more with them held as in func mode, sized one inverter on the
setup path (``rebuffer59684``, ``inv_2`` to ``inv_4``, in place) and added 3
hold buffers. 45 of the new cells stand in the opened channel rows. The
second round resized 4 of the new buffers and added 3 more. Sign-off's checks
on the result:

::

   PASS  frozen       7 of 7 items passed, 331 s
   PASS  electrical   19 of 19 items passed, 628 s
   PASS  slack        42 of 42 items passed, 630 s
   figures: period_ns=8 setup_slack_ns=0.1585 hold_slack_ns=0.033569

``[frozen]`` kept the ports, the clock tree, the logic, the placement, the
pins, their order and the outline, with 224 cells added, 1 resized, none
moved and 1,225 nets rerouted. The equivalence check proved the ECO netlist
against run20's final netlist, scan chains included, since that netlist
already holds them (263 of 263 outputs and 18,234 register next states).
Placement, routing (no violation, no open), antenna, clocks, sdc,
constrained and exceptions checks passed, and the change share came to
0.150% against the 3% goal. The scan shift
simulation (``make scan-sim``) on the ECO netlist passed all seventeen
chains.

What failed on the way
----------------------

The first trial let the repair move and resize base cells and left the
channels as they were. It moved 140 base cells, put buffers for the drivers
in channel 6/7 into channel 4/5, 500 um away, and after extraction lost
2.06 ns of setup on ``u_frame_ingest.head_last`` with 34 transitions still
over the limit. Its hold repair, which by default also pads ends that already
meet the margin, added 539 buffers for the two ends that missed it. A second trial held the base
cells and opened the channel rows but ran one round: it met every transition
in its own estimate and, after extraction, missed setup by 23 ps and left 21
transitions over 0.8 ns, on new buffers whose wires had detoured.

Not checked
-----------

The whole sign-off run of the revision is still to be made. The decks (DRC
and LVS of the ECO GDS), power and drop, gate-level simulation, the rtl,
structure and crossings checks and the bench figures behind the remaining
goals were not run on it. The largest slow-corner transition is 0.797 ns, so
3 ps under the limit, on ``rebuffer42367/A``.
