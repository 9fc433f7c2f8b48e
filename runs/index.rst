Runs
====

Each row is one layout run of the whole block at full size. From run21 on, "final timing" is the
flow's own timer on parasitics extracted as sign-off extracts them (``make final-timing``). Slack is at the
slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty, from the flow's own timer with estimated parasitics. Area is the
placed standard-cell area without fill. The record beside each row gives the
paths and the fix that followed. The row "CI placement" is the CI flow run
from a clean clone of commit ``637200f``. Timing figures marked sign-off come
from the ``signoff`` command with extracted parasitics; the others come from
the flow's own timer.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - trial synthesis
     - ``0fac963``
     - synthesis
     - +0.28 (estimate)
     -
     -
     -
     -
     - 2.47 (no scan)
     - :doc:`trial_synthesis`
   * - run1
     - ``a32d276``
     - placement, setup repair
     - -8.47 before repair; clk +0.39 after
     - -1,971 (ring_clk scan inputs)
     - not judged
     - 0.0997 (placement)
     -
     - 2.97
     - :doc:`first_placement`
   * - run3
     - ``e979dd6``
     - placement, setup repair
     - -1.00
     - -16.25
     - not judged
     - 0.0994 (placement)
     -
     - 2.24
     - :doc:`area_reduction`
   * - run4, placement
     - ``75df6a0``
     - placement, setup repair
     - -0.04 (``tile_in_tready``); frame-bank read +0.25, crossbar address +1.11
     - -0.04
     - not judged
     - placement only
     -
     - 2.24
     - :doc:`clock_tree_and_global_route`
   * - run4
     - ``75df6a0``
     - global route
     - -0.079 after global-route repair
     - not recorded
     - met (0 of 566 left)
     - 39,572 tracks over adjusted capacity, 90 edges over free tracks
     -
     - 2.31
     - :doc:`clock_tree_and_global_route`
   * - run5
     - ``75df6a0``, flow ``0365a42``
     - detailed route, stopped
     - -2.90 at placement; -0.119 after global-route repair
     - -21.2 at placement
     - met at the slow corner after global-route repair
     - 15,607 tracks over adjusted capacity, 192 edges over free tracks
     - 2,461 after 13 iterations, stopped
     - 2.31
     - :doc:`detailed_route`
   * - CI placement
     - ``637200f``
     - placement, setup repair
     - -0.16 (``tile_in_tready``); internal +0.15; frame-bank read +0.67
     - -0.16
     - not judged
     - 0.0985 (placement)
     -
     - 2.23
     - this page
   * - run6
     - ``637200f``, signals on Metal2 to Metal5
     - global route, stopped on congestion
     - -0.31 after the clock tree
     -
     - met after the clock tree
     - 26,693 tracks; 250% in a frame bank pin channel
     -
     - 2.23
     - :doc:`detailed_route`
   * - run7
     - ``d85ad7d``, wider channels
     - global route, stopped (GRT-0116)
     - -0.26 after the clock tree (``scan_mode`` to ``tile_in_tready``)
     -
     - met after the clock tree
     - 17,068 tracks
     -
     -
     - :doc:`routable_floorplan`
   * - run8
     - ``d85ad7d``, stream pins beside the tile cache
     - global route
     - -0.126 after global-route repair
     -
     - met
     - 8,726 tracks
     -
     - 2.358 (clock tree)
     - :doc:`routable_floorplan`
   * - run10 to run12
     - ``5e70a63``, frozen outline
     - global route, stopped
     -
     -
     -
     - 17,772 to 26,863 tracks
     -
     -
     - :doc:`routable_floorplan`
   * - run13
     - ``5e70a63``, flow ``caa3dd2``
     - GDS, whole sign-off
     - +0.30 after the clock tree, +0.18 after global-route repair; sign-off -0.513 (func, slow)
     - sign-off -0.70 (5 endpoints)
     - sign-off +0.050 (fast)
     - 791 tracks after repair
     - 0
     - 2.363 (clock tree), 2.384 (final)
     - :doc:`routable_floorplan`, :doc:`first_signoff`
   * - run14 to run17
     - ``e28011b``, capacitance raised 12%, repair margins
     - clock tree or global route, stopped
     - -0.5 to -5.1 in the lanes' interpolation
     -
     -
     - run15 stopped (GRT-0116)
     -
     -
     - :doc:`first_signoff`
   * - run20
     - ``8c1fca7`` (frozen RTL)
     - GDS, whole sign-off
     - +0.51 after the clock tree, +0.47 in the final report; sign-off +0.015 (func, slow)
     - 0
     - sign-off +0.036 (fast)
     - 1,390 tracks
     - 0 (router and DRC deck)
     - 2.377 (clock tree), 2.389 (final)
     - :doc:`run20`
   * - run21
     - ``43a71bd`` (register arrays packed)
     - GDS, route repair, final timing
     - +0.44 after the clock tree; final timing +0.037 (func, slow)
     - 0
     - final timing +0.073 (fast)
     - 641 tracks
     - 0 (router)
     - 2.371 (clock tree), 2.384 (final)
     - :doc:`rtl_pairing`, :doc:`global_route_overflow`, :doc:`timing_gap`
   * - run22
     - ``43a71bd``, register bands blocked, mouths at 50%
     - global route, stopped
     - -1.01 after the clock tree (a scan input path)
     -
     -
     - 2,146 tracks
     -
     -
     - :doc:`global_route_overflow`
   * - run23
     - ``43a71bd``, frame input registers in a placement region
     - detailed placement failed (267 cells unplaced)
     -
     -
     -
     -
     -
     -
     - :doc:`global_route_overflow`
   * - run24
     - ``43a71bd``, channel-middle rows cut
     - global route, stopped
     - -0.52 after the clock tree
     -
     -
     - 1,221 tracks
     -
     -
     - :doc:`global_route_overflow`
   * - run25
     - ``43a71bd``, write registers fixed west of the column
     - global route, stopped
     - -1.75 after the clock tree
     -
     -
     - 3,500 tracks
     -
     -
     - :doc:`global_route_overflow`
   * - run26
     - ``00021b4`` (one-bit arrays packed), floorplan of run21
     - GDS, route repair, final timing
     - -2.55 after the clock tree; final timing -3.683 (lane 3's interpolation, strung along a band)
     - -91.05
     - final timing +0.035 (fast)
     - 1,392 tracks
     - 0 (router)
     -
     - :doc:`register_bands`
   * - run27
     - ``00021b4``, bands blocked, frame pins beside the top bank
     - GDS, route repair, final timing
     - -0.19 after the clock tree; final timing -0.418 (bank 5's read, clock skew)
     - -16.38
     - final timing +0.050 (fast)
     - 1,507 tracks
     - 0 (router)
     -
     - :doc:`register_bands`
   * - run28
     - ``29839c8``, clock window in each band
     - GDS, route repair, final timing
     - +0.19 after the clock tree; final timing +0.026 (func, slow)
     - 0
     - final timing +0.097 (fast)
     - 1,141 tracks
     - 0 (router)
     - 2.372 (clock tree), 2.383 (final)
     - :doc:`global_route_overflow`
   * - run29
     - ``85bbd21``, clean clone, ``make final``
     - GDS, whole sign-off (FAIL: electrical, clocks, drc)
     - final timing +0.026; sign-off +0.0267 (func, slow)
     - 0
     - sign-off +0.0972 (fast)
     - 1,141 tracks
     - 0 (router), 42 NW.b (DRC deck)
     - 2.383 (final)
     - :doc:`closing_signoff`
   * - run30
     - ``d334a91``, run29 from the route repair on
     - GDS, whole sign-off (FAIL: electrical 1 pin, clocks 7 pins)
     - final timing +0.044; sign-off +0.0448 (func, slow)
     - 0
     - sign-off +0.0972 (fast)
     - 1,141 tracks
     - 0 (router and DRC deck)
     - 2.383 (final)
     - :doc:`closing_signoff`
   * - run31
     - ``7c6f755``, new machine, ``make final``
     - GDS; sign-off clocks, electrical, slack (base and late change)
     - final timing +0.048; late change sign-off +0.0221
     - 0
     - final timing +0.097 (fast)
     - 1,117 tracks
     - 0 (router)
     - 2.383 (final)
     - :doc:`clock_window`
   * - run32
     - ``c04f230`` without the mouth blockage (``14eec0f``)
     - GDS, late change in rounds; sign-off clocks, electrical, slack, frozen
     - sign-off +0.0505; late change +0.0732
     - 0
     - sign-off +0.0692; late change +0.0434 at 60 ps
     - 1,237 tracks
     - 0 (router)
     - 2.388 (final)
     - :doc:`clock_window`
   * - run33
     - ``c04f230``
     - GDS, late change in rounds (did not converge)
     - sign-off +0.0499; late change -9.55 after six rounds (own timer)
     - 0
     - sign-off +0.0870
     - 1,002 tracks
     - 0 (router)
     - 2.413 (final)
     - :doc:`clock_window`
   * - run34
     - ``92f84c9``, clean clone, ``make signoff``
     - GDS of both revisions, whole sign-off of each (SIGNOFF PASS both)
     - sign-off +0.0505; late change +0.0732
     - 0
     - sign-off +0.0692; late change +0.0434 at 60 ps
     - 1,237 tracks
     - 0 (router and DRC deck)
     - 2.388 (final); late change 2.400
     - :doc:`closing_signoff`, :doc:`eco_run`
   * - run35
     - ``a9cdc4c``, clean clone beside the checkout, ``make signoff``
     - GDS of both revisions, whole sign-off of each with the lock check (SIGNOFF PASS both); the same DEF and netlist as run34
     - sign-off +0.0505; late change +0.0732
     - 0
     - sign-off +0.0692; late change +0.0434 at 60 ps
     - 1,237 tracks
     - 0 (router and DRC deck)
     - 2.388 (final); late change 2.400
     - :doc:`closing_signoff`, :doc:`mutant_survivors`
   * - run36
     - ``6122607`` with ``GPL_KEEP_OVERFLOW = 0`` given to make
     - clock tree
     - +0.34 (tree)
     - 0
     - +0.10 (tree)
     - not routed
     -
     - 2.376 (tree)
     - :doc:`area_recovery`
   * - run37
     - ``6122607`` with ``HOLD_SLACK_MARGIN = 0.06`` given to make
     - global route (route repair not judged)
     - +0.42 (tree)
     - 0
     - +0.06 (tree)
     - 1,123 tracks
     -
     - 2.383 (global route)
     - :doc:`area_recovery`
   * - run38
     - the tie sharing and ``scan_en`` constraint of ``33a6cb7``, margin 0.06, hold repairs padding
     - routed, route repair
     - +0.29 (tree)
     - 0
     - +0.045 (routed, before route repair)
     - 254 tracks
     - 0 (router)
     - 2.387 (final)
     - :doc:`area_recovery`
   * - run39
     - ``33a6cb7``
     - GDS, final timing
     - final timing +0.080
     - 0
     - final timing +0.022
     - 204 tracks
     - 0 (router)
     - 2.362 (final)
     - :doc:`area_recovery`
   * - run40
     - ``33a6cb7``, in a build whose layout kept the constraints of run35 up to the tree
     - GDS, final timing (not kept)
     - final timing +0.224
     - 0
     - final timing +0.031
     - 129 tracks
     - 0 (router)
     - 2.370 (final)
     - :doc:`area_recovery`
   * - run41
     - ``52d6b64``, clean clone beside the checkout, ``make signoff``
     - GDS of both revisions, whole sign-off of each with the lock check (SIGNOFF PASS both); the same DEFs as run39
     - sign-off +0.0807; late change +0.1817
     - 0
     - sign-off +0.0332; late change +0.0318 at 60 ps
     - 204 tracks
     - 0 (router and DRC deck)
     - 2.362 (final); late change 2.375
     - :doc:`closing_signoff`, :doc:`eco_recovered_base`
   * - run42
     - ``d016bc7`` (gated RTL), in the checkout
     - GDS, final timing
     - final timing +0.136
     - 0
     - final timing +0.033
     - 101 tracks
     - 0 (router)
     - 2.298 (final)
     - :doc:`clock_gating`
   * - run43
     - ``cf21fe2``, tie rows opened, inverters in the tree
     - GDS, final timing
     - final timing +0.059
     - 0
     - final timing +0.032
     - 98 tracks
     - 0 (router)
     - 2.294 (final)
     - :doc:`clock_gating`
   * - run44
     - setup repair on global routes with a negative margin
     - GDS, final timing
     - final timing +0.076
     - 0
     - final timing +0.034
     - 98 tracks
     - 0 (router)
     - 2.294 (final)
     - :doc:`clock_gating`
   * - run45
     - ``7fbf63b``; whole sign-off in a clean clone of ``e7a8027``
     - GDS, whole sign-off of the base (SIGNOFF FAIL: rtl check only); late change did not converge
     - sign-off +0.0410
     - 0
     - sign-off +0.0379
     - 98 tracks
     - 0 (router and DRC deck)
     - 2.282 (final)
     - :doc:`clock_gating`, :doc:`power_and_area`
   * - run46
     - layout inputs of ``cfd0236``, late change of ``c1cc188``; ``make signoff`` in a clone beside the checkout
     - GDS of both revisions, whole sign-off of each with the lock check (SIGNOFF PASS both)
     - sign-off +0.1967; late change +0.1908
     - 0
     - sign-off +0.0315; late change +0.0316 at 60 ps
     - 234 tracks (a miss)
     - 0 (router and DRC deck)
     - 2.279 (final); late change 2.293
     - :doc:`power_and_area`, :doc:`global_route_overflow`
   * - run47
     - run46's placement, global routing held to the design's tracks
     - global route, stopped
     -
     -
     -
     - 344 tracks
     -
     -
     - :doc:`global_route_overflow`
   * - run48
     - run46's netlist; rows 80 um east of each frame-bank channel's mouth at 20% density
     - global route, stopped
     - after the tree +0.49 (flow estimate)
     -
     -
     - 236 tracks
     -
     -
     - :doc:`global_route_overflow`
   * - run49
     - run46's netlist; a strip 100 um east of the bank column at 45% density
     - global route, stopped
     - after the tree +0.30 (flow estimate)
     -
     -
     - 364 tracks
     -
     -
     - :doc:`global_route_overflow`
   * - run50
     - run46's netlist; placement aims route demand at 0.9 of capacity, with run48's keep-outs
     - global route, stopped
     - global route +0.31 (flow estimate)
     -
     -
     - 30 tracks (127 after the repairs)
     -
     -
     - :doc:`global_route_overflow`
   * - run51
     - ``fc50fa3``; ``make signoff`` in a clean clone; placement aims route demand at 0.9 of capacity
     - GDS of both revisions, whole sign-off of each (SIGNOFF PASS both); the machine was replaced before the release runs
     - sign-off +0.1691; late change +0.1691
     - 0
     - sign-off +0.0349; late change +0.0310 at 60 ps
     - 44 tracks at the first route, at most 93 after the repairs
     - 0 (router and DRC deck)
     - 2.273 (final); late change 2.279
     - :doc:`global_route_overflow`
   * - run52
     - ``980707a`` (run51's layout inputs); ``make signoff`` in a clean clone, then ``--release`` of both revisions
     - GDS of both revisions, whole sign-off of each with the lock check; the figures of ``runs/signoff.csv`` equal run51's
     - sign-off +0.1691; late change +0.1691
     - 0
     - sign-off +0.0349; late change +0.0310 at 60 ps
     - 44 tracks at the first route, at most 93 after the repairs (``make route-checks``)
     - 0 (router and DRC deck)
     - 2.273 (final); late change 2.279
     - :doc:`power_and_area`, :doc:`global_route_overflow`
   * - run53
     - ``f2f1143`` with ``HOLD_SLACK_MARGIN`` 0.065 (not committed); ``make signoff`` in a clone beside the checkout
     - GDS of the base; whole sign-off SIGNOFF FAIL on one Metal2 spacing error; late change not built
     - sign-off +0.2367
     - 0
     - sign-off +0.0340
     - 42 tracks at the first route
     - 0 (router); 1 (sign-off's routing check)
     - 2.273 (final)
     - :doc:`hold_margin`
   * - run54
     - ``de92738`` (RTL of ``c97abfe``, hold margin 65 ps); ``make final``
     - GDS of the base; route checks fail on overflow
     - final timing +0.061
     - 0
     - final timing +0.031
     - 208 tracks at the first route, 238 after the timing repair
     - 0 (router)
     - 66.1% of the core
     - :doc:`global_route_overflow`
   * - run55
     - ``b07ea0d``'s layout inputs (tile cache bands keep their own cells), in a clone; ``make final``, ``make eco``, whole sign-off of the base
     - GDS of both revisions; whole sign-off of the base SIGNOFF FAIL on one Metal1 spacing marker, all else passing
     - final timing +0.085
     - 0
     - final timing +0.032
     - 22 tracks at the first route, at most 38 after the repairs
     - 0 (router and DRC deck); 1 (sign-off's routing check)
     - 66.1% of the core
     - :doc:`global_route_overflow`, :doc:`hold_margin`, :doc:`router_markers`
   * - run56
     - ``04c3d23``; ``make signoff`` in a clean clone, then ``--release`` of both revisions
     - GDS of both revisions, whole sign-off of each with the lock check, both SIGNOFF PASS
     - sign-off +0.0853; late change +0.1093
     - 0
     - sign-off +0.0324; late change +0.0283 at 60 ps
     - 22 tracks at the first route, at most 38 after the repairs (``make route-checks``)
     - 0 (router, sign-off's routing check and DRC deck)
     - 2.286 (final); late change 2.294
     - :doc:`router_markers`, :doc:`power_and_area`
   * - run57 (first build)
     - RTL of ``e1131d5`` before its constraints bounded the ring's watch of the core reset, with release 1.4's re-route step; ``make final`` in the checkout
     - GDS of the base
     - final timing -0.173 (clk-to-ring_clk recovery path into the watch)
     - 0
     - final timing +0.032
     - not measured
     - not checked
     - not measured
     - ``tools/excerpts/release15_runs.txt``
   * - run57
     - ``4240274``; ``make signoff`` in a clean clone, then ``--release`` of both revisions; built first in the checkout with the re-route step, where sign-off's routing check also passed
     - GDS of both revisions, whole sign-off of each with the lock check, both SIGNOFF PASS
     - sign-off +0.2574; late change +0.2147
     - 0
     - sign-off +0.0336; late change +0.0313 at 60 ps
     - 43 tracks at the first route, at most 75 after the repairs (``make route-checks``)
     - 0 (router, sign-off's routing check and DRC deck)
     - 2.282 (final); late change 2.293
     - :doc:`router_markers`, :doc:`hold_margin`, :doc:`power_and_area`, :doc:`global_route_overflow`
   * - run58 (checkout)
     - RTL of ``2ab0d87`` before the clock gates' reset term; ``make final`` in the checkout
     - GDS of the base; sign-off crossings and structure pass
     - final timing +0.109
     - 0
     - final timing +0.030
     - not measured
     - 0 (router)
     - not measured
     - ``runs/unit_testbenches.rst``
   * - run58
     - ``2ab0d87``; ``make signoff`` in a clean clone
     - GDS of the base; whole sign-off of the base SIGNOFF FAIL: the mutant check's run ``reset_min`` failed with no mutant on, all else passing; the build stopped there
     - sign-off +0.1089
     - 0
     - sign-off +0.0298
     - not measured
     - 0 (router and sign-off's routing check)
     - 2.302 (sign-off)
     - :doc:`reset_states`
   * - run59
     - ``21fc341``; ``make signoff`` in a clean clone, then ``--release`` of both revisions
     - GDS of both revisions, whole sign-off of each with the lock check, both SIGNOFF OPEN on the mutant check's control draw alone
     - sign-off +0.1217; late change +0.1358
     - 0
     - sign-off +0.0305; late change +0.0337 at 60 ps
     - 23 tracks at the first route, at most 111 after the repairs (``make route-checks``)
     - 0 (router, sign-off's routing check and DRC deck)
     - 2.280 (final); late change 2.287
     - :doc:`reset_states`, :doc:`hold_margin`, :doc:`power_and_area`
   * - run60 (checkout)
     - RTL of ``1d19e3a`` (status counters); ``make final`` in the checkout
     - GDS of the base; sign-off design, structure, equivalence, crossings, constraints, exceptions and SDC checks pass
     - final timing +0.226
     - 0
     - final timing +0.031
     - not measured
     - 0 (router)
     - not measured
     - :doc:`reset_domain_crossings`
   * - run61
     - ``0b3531c``; ``make signoff`` in a clean clone, then ``--release`` of both revisions
     - GDS of both revisions, whole sign-off of each with the lock check, both SIGNOFF OPEN on the mutant check's control draw alone; the base's final DEF is run60's byte for byte
     - sign-off +0.2979; late change +0.0966
     - 0
     - sign-off +0.0308; late change +0.0285 at 60 ps
     - 19 tracks at the first route, at most 32 after the repairs (``make route-checks``)
     - 0 (router, sign-off's routing check and DRC deck)
     - 2.280 (final); late change 2.289
     - :doc:`reset_domain_crossings`, :doc:`hold_margin`, :doc:`power_and_area`, :doc:`global_route_overflow`
