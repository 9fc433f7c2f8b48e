Pollino-MOS integration notes
=============================

``pollino_mos`` is delivered as one hard block with two clocks, two resets
and its own power grid. It has not passed sign-off, and RTL freeze has not
been declared, so the outline, pin positions and figures below can still
change. The outline is derived from the measured cell area and is above the
7 mm2 target until that area comes down (:doc:`specification`, Cell area).
The ports and their protocols are given in :doc:`interface`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
     - note
   * - ``clk``
     - 8 ns (125 MHz)
     - 40 ns
     - every stream port is timed to it
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - asynchronous to ``clk``, the ring pins are timed to it
   * - ``rst_n``
     - at least 4 ``clk`` cycles
     -
     - asynchronous, active low
   * - ``ring_rst_n``
     - at least 2 ``ring_clk`` cycles
     -
     - asynchronous, active low

No port is on a derived clock, and both clocks are used at the block pin as
they arrive. The resets can be asserted and released at any time, in any
order and independently. They have no input delay. Each is bounded by
set_max_delay 8 ns to the registers it resets, with -ignore_clock_latency and
set_false_path -hold, and is synchronized inside the block. With
``scan_mode`` at 1 the reset pins act on the registers directly.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 23 23

   * - ports
     - side
     - clock
     - ``func`` in and out
     - ``shift`` in and out
   * - ``frame_*``
     - west
     - ``clk``
     - 3.2 ns
     - 10 ns
   * - ``tile_in_*``, ``tile_out_*``
     - east
     - ``clk``
     - 3.6 ns
     - 10 ns
   * - ``tile_req_*``
     - east
     - ``clk``
     - 3.6 ns
     - 10 ns
   * - ``pose_*``
     - north
     - ``clk``
     - 3.2 ns
     - 10 ns
   * - ``ring_din``, ``ring_dout``, ``ring_shift``, ``ring_update``,
       ``ring_capture``, ``ring_clk``, ``ring_rst_n``
     - north
     - ``ring_clk``
     - 20 ns
     - 10 ns
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``
     - south
     - ``clk``, chain 16 on ``ring_clk``
     - 3.2 ns
     - 10 ns

A budget is the input or output delay outside the block, measured from the
clock edge at the block pin. The resets are excluded from it. Every input is
modelled as driven by sg13g2_buf_4 and every output as loaded with 20 fF.
The chip must drive each input at least as strongly and load each output no
more. ``scan_en`` and ``scan_mode``
are held at 0 in functional operation.

Power
-----

The supply pins VDD and VSS are on TopMetal2. The block's static IR drop is
held to 3% per rail on its own grid. The block is analysed as flat, so the
chip grid must add its own drop on top and share the chip budget
accordingly.

Beamformer and host
-------------------

``frame_tready`` is 0 from the cycle after a frame's last beat is accepted
until the next frame is admitted, which is when that frame's warp has ended.
In the workload run this is about 17,300 cycles of a 21,352-cycle period,
and it can reach about 19,900 cycles in a period of 24,000. The beamformer
must buffer or hold frames over that time. The host must:

* hold each reset for at least its minimum length,
* shift in and update a set with the valid bit set after every ring reset,
  because no frame is admitted before it,
* give ``ring_update`` for one ``ring_clk`` cycle with ``ring_shift`` low,
  and keep ``ring_shift`` and ``ring_capture`` low for 8 ``ring_clk`` cycles
  after it, because an update that arrives during a transfer to the core is
  deferred and then takes the shift register as it is.

Map DMA
-------

The map DMA is not reset with the block and must keep these rules:

* Answer every request on ``tile_req`` with one 128-beat ``tile_in`` packet
  for that tile, with the index on every beat, the first flag on beat 0 and
  tlast on beat 127. Outstanding requests may be answered in any order.
* Order a read of a tile after an earlier write of the same tile, so that a
  tile written back is not returned stale.
* Discard an unfinished ``tile_out`` packet when a new first beat arrives on
  ``tile_out``, or when a request for the same tile arrives on ``tile_req``.
  Only a core reset leaves such a packet open. It must delay only requests
  for its own tile.
* Accept every ``tile_out`` packet without waiting for a ``tile_req`` or
  ``tile_in`` transfer. The core holds a request for a tile until that
  tile's writeback has been accepted, so a stalled ``tile_out`` also stalls
  the next frame's warp.

The core matches a ``tile_in`` packet by the index on its first beat. It
accepts and discards packets that it did not request, including answers to
requests made before a core reset, and beats that follow no first beat.
``tile_in_tready`` is 0 while the core is in reset and 1 from the first
cycle after the core's synchronized reset ends.
