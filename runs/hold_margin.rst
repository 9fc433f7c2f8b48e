Hold margin on release 1.3.1's layout
=====================================

The layout repairs hold with a margin that the specification derives from
``make hold-gap``: how far hold slack moves, end by end, from the tree
stage's estimate to the routed layout's extraction, for the ends with 0.10
to 0.20 ns of slack at the tree (most of them behind a second clock gate).
The margin is set to cover 99% of those moves.

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - ends
     - 1% of the ends move by at least
     - worst move
     - ends covered by 60 ps, 65 ps
   * - run46 (release 1.3)
     - 60 ps
     - 10,207
     - 58.7 ps
     - 200 ps
     - 99% or more; 65 ps not measured
   * - run52 (release 1.3.1)
     - 60 ps
     - 9,044
     - 64.3 ps
     - 129 ps
     - 98.4%, 99.1%
   * - run53
     - 65 ps
     - 9,071
     - 63.0 ps
     - 145 ps
     - 98.7%, 99.1%

On run52, release 1.3.1's layout, the 60 ps margin covers 98.4% of the ends
and not the 99% of the rule. The route repair mended the rest on extracted
parasitics (29 cells in its first round, none in its second), and
sign-off's hold slack is +0.0349 ns, so no end misses; the margin is listed
as open in the README.

Run53 is run52's inputs with one line changed, ``HOLD_SLACK_MARGIN`` from
0.06 to 0.065 in ``flow/config.mk``, in a clone beside the checkout; the
change is not committed. It was built to the final layout and measured:

.. list-table::
   :header-rows: 1

   * - figure
     - run52 (60 ps)
     - run53 (65 ps)
   * - routed hold slack before the route repair (flow, fast)
     - +0.020 ns
     - +0.034 ns
   * - route repair, first round
     - 29 cells
     - 27 cells
   * - final timing, func slow setup; fast hold (flow)
     - +0.168 ns; +0.035 ns
     - +0.236 ns; +0.034 ns
   * - placed cells, cell area, utilization (``make utilization``)
     - 137,362, 2.2728 mm2, 65.9%
     - 137,403, 2.2734 mm2, 65.9%
   * - global-route overflow at the first route
     - 44 tracks
     - 42 tracks
   * - router violations
     - 0
     - 0

At 65 ps the margin covers 99.1% of its own layout's ends, for 41 more cells
(0.0006 mm2). The whole ``signoff`` run of run53's base (``make signoff``
in the same clone) then passed 28 checks and failed one, so run53 is not
signed off::

   FAIL  routing      5 of 6 items passed, 1195 s
           fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: u_tile_sequencer.slot_index[3][1] at 2141.588 1022.575 um
   SIGNOFF FAIL pollino_mos (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record

Its figures: setup +0.2367 ns, hold +0.0340 ns, 122.3 mW, 2.2734 mm2. The
flow's own router reports 0 violations after detailed routing and after
both rounds of the route repair, so the spacing error arose after the last
of those checks or lies outside what the router checks; its cause was not
found, and the late change was not built on run53. A 65 ps margin therefore
costs little in area and timing, but a release on it needs that one
spacing error found and removed first.

Margin of 65 ps
---------------

``HOLD_SLACK_MARGIN`` is 0.065 from commit ``c151d1b``. Run55, the layout of
the RTL of ``c97abfe`` with the tile cache's bands kept to their own cells
(commit ``b07ea0d``), was measured with ``make hold-gap``:

.. list-table::
   :header-rows: 1

   * - run
     - margin
     - ends
     - 1% of the ends move by at least
     - worst move
     - ends covered by 60 ps, 65 ps
   * - run55
     - 65 ps
     - 9,642
     - 56.2 ps
     - 168 ps
     - 99.1%, 99.3%
   * - run57 (release 1.5)
     - 65 ps
     - 10,239
     - 60.2 ps
     - 145 ps
     - 99.0%, 99.2%
   * - run59 (release 1.6)
     - 65 ps
     - 10,052
     - 55.5 ps
     - 147 ps
     - 99.3%, 99.6%
   * - run61 (release 1.7)
     - 65 ps
     - 10,233
     - 74.8 ps
     - 165 ps
     - 96.4%, 97.6%

The shares covered on run59 and run61 were counted from the two reports of
``make hold-gap`` with the script's own reader, since the script prints the
moves and not the shares. Run61 was measured on the build in the checkout
(run60), whose final DEF is run61's byte for byte. Its routed hold moves
further than run59's: the largest moves are at a lane's scan input
(``g_lane[3].u_warp_lane.trail[4][3]``, 165 ps) and at SRAM data inputs of
the frame banks and the tile cache (114 to 139 ps). The route repair
changed 106 cells in its first round, which started at -0.013 ns of hold
and +0.067 ns of setup (flow, func), and 13 in its second, which started
at +0.029 ns of hold; sign-off's hold slack is +0.0308 ns. Why this layout
moves more was not analysed.

The route repair added, resized or moved 77 cells in its first round and
none in its second, which started at +0.085 ns of setup and +0.032 ns of
hold (flow, func). ``make hold-gap`` on run56, the release layout of 1.4
built from the same inputs with one net routed again after the route
repair, gives the same figures. Run53's Metal2 spacing error and the like
marker of run55 are taken up in ``runs/router_markers.rst``.

Run57, the release layout of 1.5 (RTL of ``e1131d5``, ``make signoff`` in a
clean clone of ``4240274``), was measured with ``make hold-gap`` on a build
of the same inputs in the checkout (the same final DEF, byte for byte). Its
route repair changed 51 cells in its first round, which started at
+0.257 ns of setup and +0.017 ns of hold (flow, func), and 2 in its second,
which started at +0.028 ns of hold; sign-off's hold slack is +0.0336 ns.
