Flow timing against sign-off timing
===================================

The flow's final report of run20 read +0.47 ns of setup slack (func, slow
corner), where the whole sign-off run read +0.015 ns on the same layout.
The layout was timed again in the layout tool with four sets of parasitics,
so that only the parasitics differ from one reading to the next. The
constraints, libraries, derates (5% early and late), clock propagation and
pessimism removal are the same in all four, and the SRAM's output load is
the same extracted net.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, func slow (ns)
     - worst endpoint
   * - layout tool's extraction, the flow's rules and via values (final report)
     - +0.47
     - ``g_lane[1].u_warp_lane.u_cordic.g_stage[5].x_q[17]``
   * - layout tool's extraction, sign-off's cut resistances
     - +0.42
     - ``u_frame_ingest.row_sum[15][0][9]``
   * - OpenRCX with the kit's rules and sign-off's cut resistances, nominal capacitance
     - +0.48
     - ``u_frame_ingest.row_sum[15][0][9]``
   * - sign-off's own SPEF
     - +0.01
     - ``u_frame_ingest.row_sum[15][0][9]``

The OpenRCX extraction with sign-off's cut resistances is the same file,
byte for byte below its header, as sign-off's SPEF. The header differs in
one line::

   *C_UNIT 1 PF       (nominal extraction)
   *C_UNIT 1.12 PF    (sign-off, slow corner)

The kit's extraction rules are nominal only, and sign-off spreads every
capacitance by the range of the kit's other rule sets, up 12% at the slow
corner and down 12% at the fast one. The two extractors agree within a few
picoseconds at nominal capacitance. The gap is therefore the capacitance
spread alone, and its size on a path follows the path's share of wire
delay.

The worst twenty paths show that. The frame ingest's window sums run from
``head_data`` across long nets (0.11 to 0.24 pF on the first three stages)
and lose 0.40 ns to the spread. The lanes' CORDIC stages are gate-bound and
lose 0.03 to 0.08 ns.

.. list-table::
   :header-rows: 1

   * - endpoint (func, slow)
     - sign-off slack (ns)
     - nominal slack (ns)
   * - ``u_frame_ingest.row_sum[15][0][9]``
     - +0.01
     - +0.42
   * - ``u_frame_ingest.row_sum[15][0][11]``
     - +0.04
     - +0.44
   * - ``u_frame_ingest.row_sum[15][0][8]``
     - +0.11
     - +0.51
   * - ``g_lane[1].u_warp_lane.u_cordic.g_stage[5].x_q[17]``
     - +0.43
     - +0.46
   * - ``g_lane[0].u_warp_lane.u_scale.beam_q14[17]``
     - +0.44
     - +0.48
   * - ``g_lane[0].u_warp_lane.u_cordic.g_stage[5].y_q[11]``
     - +0.47
     - +0.50

Hold shows the same cause in the other direction. At the fast corner
sign-off's capacitance is 0.88 of nominal, so hold paths are faster than the
flow assumed.

Fix
---

Two scripted steps now read parasitics made the way sign-off makes them
(``flow/extract.tcl``: OpenRCX on the routed DEF, the kit's rules, sign-off's
cut resistances, and the capacitance spread of 1.12 and 0.88 written into
each corner's SPEF):

* the route repair (``flow/route_repair.tcl``), a stage between detailed
  routing and finishing. It repairs slew, setup and hold on those
  parasitics at both corners, legalizes, and routes again only the nets whose
  cells changed;
* the final timing (``make final-timing``), which times the final layout in
  each mode at each corner with one corner a session.

On run20's routed database the route repair took three minutes on four
threads (240 cells added or resized, detailed routing back to 0
violations), and the final timing read:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - sign-off of run20 (ns)
     - final timing after the route repair (ns)
   * - func slow, setup
     - +0.015
     - +0.186
   * - func fast, hold
     - +0.036
     - +0.051
   * - shift slow, setup
     - +1.332
     - +1.220
   * - shift fast, hold
     - +0.036
     - +0.051

The route repair's own reading of the unrepaired layout was +0.014 ns of
setup and +0.036 ns of hold, within 1 ps of sign-off's. Sign-off has not
been run on the repaired run20 database.
