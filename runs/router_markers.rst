Router markers after the route repair
=====================================

The whole sign-off of run53 (hold margin 65 ps, release 1.3.1's RTL) failed
its routing check on one Metal2 spacing marker on
``u_tile_sequencer.slot_index[3][1]``, and that of run55 (the RTL of
``c97abfe``, layout inputs of ``b07ea0d``) on one Metal1 spacing marker::

   FAIL  routing      5 of 6 items passed, 1696 s
           fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: g_lane[1].u_warp_lane.held_data[212] at 1080.758 1068.900 um

The router's own reports of both layouts (``5_route_drc.rpt`` and each
route repair round's) held no violation, and the DRC deck passed both GDS.
The marker sits on router patches beside the output pin of the net's
driver, a scan flip-flop whose cell edge is at x = 1080.96 um. The router's
checker, run afresh on the final DEF, finds it or not depending on the
gcell grid:

.. list-table::
   :header-rows: 1

   * - check of the marker's 20 um box
     - markers
   * - the layout tool's checker on its database, default grid (7.2 um)
     - 0
   * - the same on a 6.6 um grid
     - 0
   * - OpenROAD's checker on the DEF, default grid (7.2 um)
     - 0
   * - OpenROAD's checker on the DEF, 6.6 um grid
     - 1
   * - the same after the net alone is routed again by the layout tool
     - 0

With a 7.2 um grid a gcell edge lies at x = 1080.0 um, 0.7 um left of the
marker, and the checker, which looks at each gcell with a halo, does not
report it. The router works on that grid, so it never saw the marker.

A first repair checked the whole routed die afresh on several gcell grids
and routed again every net that any grid marked. On run55's routed layout
the checker gave 595, 622, 878 and 1,152 markers on grids of 7.37, 6.61,
5.29 and 4.23 um, nearly all false markers at gcell edges, and only the
4.23 um grid found this one. The 2,690 nets were routed again in 5 s, but
the router gave this net exactly the wires it had before, the checker on
the four grids no longer found it, and func slow setup fell from +0.085 to
+0.041 ns. Sign-off's routing check then failed on the same marker. That
repair was not kept.

Routed again alone, with its global route made afresh, the net takes
another path (Metal2 and Metal3 from y = 1,064 um instead of the Metal1
stub into the pin), and the checker finds nothing in the marker's box. The
flow of release 1.4 therefore routed again, after the route repair, each
net that sign-off's routing check marked on the layout
(``flow/reroute_nets.txt``, ``Makefile``, ``reroute_listed``), and the
router's report of that step joined ``make route-checks``. A net that the
layout no longer had stopped the flow, so the list was renewed with each
new layout.

On run55's inputs with that net listed (commit ``04c3d23``, in a clone), the
step routed the one net again with no router violation, final timing kept
+0.085 ns of setup and +0.032 ns of hold (func), and sign-off's routing
check passed::

   PASS  routing      6 of 6 items passed, 754 s

Release 1.5
-----------

The layout of release 1.5 (RTL of ``e1131d5``) was first built with the
listed net routed again, as in release 1.4, and sign-off's routing check
passed on it (702 s). The same inputs were then built without the step, so
that no net is routed again after the route repair, and ``signoff run
--only routing`` passed on that layout too (622 s)::

   PASS  routing      6 of 6 items passed, 622 s

From commit ``4240274`` the route stage no longer runs the step. The script
(``flow/drc_reroute.tcl``) and the list stay in the tree, outside the
build, and name the commit of release 1.4 (``e53e9cf``, tag
``release-1.4``), at which they ran. A later layout that the
routing check marks needs the step and a list of its own.
