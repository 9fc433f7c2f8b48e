The late change on run34
========================

Run34 is a clean clone of commit ``92f84c9`` built by ``make signoff``: the
base layout (whose whole sign-off passed, :doc:`closing_signoff`), then
``make eco`` on its routed database (``5_route.odb``) and the whole sign-off
of ``pollino_mos_eco``. The figures below come from the change's own reports
under ``build/pollino_mos_eco`` and from that sign-off run. The layout picture
``eco_layout.png`` now shows the late change of release 1.7 (run61).

Before the change
-----------------

The change's first round times the base on sign-off's parasitics with the
change's constraints (hold uncertainty 60 ps, transition limit 0.8 ns), slow
and fast corners together:

* Hold: worst +0.0494 ns at 60 ps; no endpoint fails in either mode or at
  either corner, so no hold buffer is planned (the scan links and the
  synchronizer and port paths keep the base's hold repair, made with a 0.1 ns
  margin in the flow).
* Setup: +0.0367 ns.
* Transitions: 610 pins over 0.8 ns on 206 nets, worst ``_144027_/B1`` at
  1.086 ns. By net kind (read from the base's routed DEF):

  .. list-table::
     :header-rows: 1

     * - net kind
       - nets
       - example
     * - long nets through the frame banks' east channel mouths (over 150 um)
       - 128
       - ``u_frame_store.g_bank[5].u_sram.rdata_q[25]``, 651 um, 2 loads
     * - other long nets (over 300 um)
       - 36
       - ``_011456_``, 455 um
     * - short nets of weak drivers (300 um or less)
       - 42
       - ``net30980``, 119 um
     * - SRAM pin nets, fanout nets of 8 loads or more
       - 0
       -

The rounds
----------

Each round repairs transitions 20% under the limit (buffers and
same-footprint sizes, base cells fixed), then setup with a 0.05 ns margin by
sizing only, then hold; legalizes the new and resized cells only; and routes
the nets that changed. Its result is extracted as sign-off extracts it, and
the next round starts by timing that (``eco/eco.mk``)::

   round 1 start: 610 slew violations, setup +0.0367 ns, hold +0.0494 ns
   round 2 start:  76 slew violations, setup -0.5137 ns, hold +0.0438 ns
   round 3 start:  15 slew violations, setup -0.1719 ns, hold +0.0436 ns
   round 4 start:   2 slew violations, setup +0.0714 ns, hold +0.0436 ns
   round 5 start:   0 slew violations, setup +0.0714 ns, hold +0.0436 ns, clean

Round 5 found round 4's result clean, made no change, and round 4's result is
the revision.

Changes against the base
------------------------

From ``eco_changes.rpt`` and ``hold_buffers.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - base instances
     - 151,627
   * - added
     - 1,575 (1,572 transition buffers, 2 wire buffers, 1 antenna diode)
   * - resized
     - 7
   * - moved
     - 0
   * - added or resized, of the base's instances
     - 1.04% (limit 3%)
   * - hold buffers
     - 0 cells, 0 um2 (limit 2% of the cell area)

The added cells are ``sg13g2_buf_1`` (1,177), ``buf_2`` (348), ``buf_4``
(47) and ``buf_8`` (2). Where they went:

.. list-table::
   :header-rows: 1

   * - region
     - cells
   * - east mouths of the frame-bank channels (x = 900 to 1000 um)
     - 578
   * - lanes and correlator between the two SRAM columns
     - 474
   * - frame-bank column (x under 900 um)
     - 376
   * - east SRAM column (x over 2300 um)
     - 147

The mouths took over a third of the cells in a tenth of the core's width,
where global routing already overflows (:doc:`global_route_overflow`); that
their wires route round the crowded mouths, longer than the repair estimates,
is why the change needs four rounds. On run33, with the mouths at half density,
the rounds did not converge (:doc:`clock_window`).
