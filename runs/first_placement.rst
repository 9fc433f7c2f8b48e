First placement
===============

Run1 took the first full RTL (four lanes, 167,652 synthesized cells, 24,200
registers) through the floorplan, scan insertion and stitching, global and
detailed placement, at commit ``a32d276`` with the placement-stage setup repair
that commit ``7130e46`` then added to the flow.

Before repair, the worst path missed by 8.47 ns. It ran inside a warp lane's
interpolator through gates of 1.1 to 1.4 ns of slew on 0.1 to 0.2 pF of wire:
each lane is pulled between the bank crossbar on the west and the tile cache on
the east, and its cells spread over about 1.3 mm. Placement itself had only
buffered for slew. After ``repair_timing`` at placement, every endpoint of
``clk`` met, and the worst was the frame-bank read into its capture register:

::

   u_frame_store.g_bank[0].u_sram.rdata_q[29]$_DFF_P_/D   7.39   7.01   0.39 (MET)

The remaining violations, down to -3.12 ns, were all ``scan_en`` and
``scan_mode`` into ``ring_clk`` registers. The layout flow leaves both inputs
free so that ``scan_en`` gets a buffer tree, and they were timed from ``clk``
into ``ring_clk`` on the 2 ns edge pair. Sign-off holds them by case analysis
in ``func`` and times them at 40 ns in ``shift``, so the layout flow now cuts
that edge pair only (commit ``7130e46``).

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - worst slack, clk group (ns)
     - -8.47
     - +0.39
   * - worst slack, all groups (ns)
     - -8.47
     - -3.12
   * - buffers inserted / removed
     -
     - 8,848 / 11,256
   * - placed cell area (mm2)
     - 2.97
     - 2.97
   * - core area (mm2)
     - 8.50
     - 8.50

The placement and the estimated congestion (RUDY) of the next run, which has
the same floorplan, are in ``run3_placement.png`` and ``run3_congestion.png``.
The hot spots are the mouths of the west column's pin channels beside the
crossbar band at mid-height, and the tile-stream pins in the south-east. The
cell area was over the budget, and the die at 8.5 mm2 over the 7 mm2 limit:
see :doc:`area_reduction`.
