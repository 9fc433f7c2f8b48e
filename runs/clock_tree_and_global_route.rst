Clock tree and global route
===========================

Run4 took commit ``75df6a0`` through the clock tree and global routing. The
outline from the new allowance gave a core of 6.94 mm2 and a die of about
7.04 mm2, just over the 7 mm2 limit.

At placement, after setup repair, only ``tile_in_tready`` missed, by 0.04 ns.
The frame-bank read path met with 0.25 ns and the crossbar's request-to-address
path with 1.11 ns, so the fixes of commit ``1141819`` held.

The clock tree reached the ingest registers with 2.65 ns of insertion through
the ingest clock gate, while the spectrum gate's own clock pin sat at 1.05 ns,
so the gate's enable path carried 1.78 ns of skew. After the tree and the
post-tree repair, placement parasitics gave -3.22 ns in a lane interpolator,
through weak gates driving 0.14 to 0.16 pF. After global routing and its
repair the worst setup slack was -0.079 ns, and all 566 hold misses were
mended.

The first global route overflowed by 140,210 tracks and ended at 39,572 tracks
over the adjusted capacity on 17,160 gcell edges, of which 90 edges held more
wires than free tracks. The flow had held back 65% of Metal1 and Metal2 and 50%
of Metal3:

::

   Metal1          118816         47772           40.21%
   Metal2          423990        219376           51.74%
   Metal3          741071        338271           45.65%
   Metal4         1224100        393553           32.15%
   Metal5         1694949        432330           25.51%
   Tightest area (3124.8, 374.4) (3153.6, 403.2) um: 151% of what detailed routing can fill

The run was stopped before detailed routing. Metal2 and Metal3 now keep 70% of
their tracks, set again before global routing (commit ``0365a42``). The lane
spread and the gated-branch insertion delay are still open.
