Pollino-MOS interface
=====================

Every data port of ``pollino_mos`` is an AXI4-Stream interface on ``clk``,
except the settings ring, which is on ``ring_clk``. Widths, formats and
arithmetic behind the ports are given in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 50 ns, asynchronous to ``clk``, may stop between ring
       operations
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``frame_tdata``
     - in
     - 64
     - clk
     - eight samples, byte i is beam 8(k mod 16) + i of beat k
   * - ``frame_tvalid``, ``frame_tlast``
     - in
     - 1
     - clk
     - tlast on beat 4095
   * - ``frame_tuser``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``frame_tready``
     - out
     - 1
     - clk
     -
   * - ``tile_in_tdata``
     - in
     - 128
     - clk
     - eight map cells, word 2b in bits 63:0, word 2b+1 in bits 127:64
   * - ``tile_in_tvalid``, ``tile_in_tlast``
     - in
     - 1
     - clk
     - tlast on beat 127
   * - ``tile_in_tuser``
     - in
     - 23
     - clk
     - [21:0] tile index {ty, tx}, [22] first beat
   * - ``tile_in_tready``
     - out
     - 1
     - clk
     -
   * - ``tile_out_tdata``
     - out
     - 128
     - clk
     - as ``tile_in_tdata``
   * - ``tile_out_tvalid``, ``tile_out_tlast``
     - out
     - 1
     - clk
     - tlast on beat 127
   * - ``tile_out_tuser``
     - out
     - 23
     - clk
     - as ``tile_in_tuser``
   * - ``tile_out_tready``
     - in
     - 1
     - clk
     -
   * - ``tile_req_tdata``
     - out
     - 24
     - clk
     - {2'b00, ty[10:0], tx[10:0]}
   * - ``tile_req_tvalid``
     - out
     - 1
     - clk
     -
   * - ``tile_req_tready``
     - in
     - 1
     - clk
     -
   * - ``pose_tdata``
     - out
     - 64
     - clk
     - {pos_y[23:0], pos_x[23:0], heading[15:0]}
   * - ``pose_tvalid``
     - out
     - 1
     - clk
     -
   * - ``pose_tready``
     - in
     - 1
     - clk
     -
   * - ``ring_din``
     - in
     - 1
     - ring_clk
     - serial settings in
   * - ``ring_dout``
     - out
     - 1
     - ring_clk
     - serial out, settings or captured status
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - copy the shift register to the holding register
   * - ``ring_capture``
     - in
     - 1
     - ring_clk
     - copy the status word into the shift register
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - clk, ring_clk
     - 0 in ``func``
   * - ``scan_in``
     - in
     - 17
     - clk, ring_clk
     - chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - clk, ring_clk
     - tied to 0 in the RTL, connected by scan stitching

Streams
-------

A transfer takes place at a rising ``clk`` edge with tvalid and tready both
high. A source that has raised tvalid keeps it and its data until the
transfer, except when its own logic is reset. No tvalid of the core waits for
the matching tready, and no tready of the core waits for the matching tvalid.
``tile_in_tready`` does not wait for ``tile_out_tready``, ``tile_req_tready``
or ``pose_tready``, so the tile streams cannot block one another inside the
core.

Frame stream
~~~~~~~~~~~~

A frame is 4,096 beats with ``frame_tuser`` on beat 0 and ``frame_tlast`` on
beat 4095. Beat k holds range bin k >> 4.

* A beat with ``frame_tuser`` set always starts a new frame. A frame in
  progress at that beat is aborted and counted as dropped.
* A frame whose ``frame_tlast`` falls on any beat but 4095, or is missing on
  beat 4095, is dropped and counted. Its last beat is the beat with tlast or
  beat 4095, whichever comes first.
* A beat with ``frame_tuser`` and ``frame_tlast`` together is dropped and
  counted.
* Beats outside a frame are accepted and discarded while the core admits
  frames.
* A frame in progress is accepted to its end.

The core admits frames while it holds a pending set with the valid bit set,
the previous frame's warp has ended and the pose stream has room. A tile
writeback may still be in flight. ``frame_tready`` is 0 from the cycle after
a beat with ``frame_tlast`` is accepted until the next frame is admitted, and
also while no frame is in progress and the core does not admit frames. After
a good frame it therefore stays 0 until that frame's warp has ended. A frame
that ends at beat 4095 without tlast has no such pause. From the cycle
after that beat is accepted, ``frame_tready`` follows admission.

Tile streams
~~~~~~~~~~~~

A tile packet is 128 beats. Beat b carries words 2b (bits 63:0) and 2b+1
(bits 127:64) of the tile, so beats 4cy to 4cy+3 carry row cy, and cell cx of
that row lies at bits 16(cx & 7) + 15 : 16(cx & 7) of beat 4cy + (cx >> 3).

.. list-table:: TUSER of ``tile_in`` and ``tile_out``
   :header-rows: 1

   * - bits
     - field
     - beats
   * - 10:0
     - tx, tile column, cells X = 32 tx to 32 tx + 31
     - every beat
   * - 21:11
     - ty, tile row, cells Y = 32 ty to 32 ty + 31
     - every beat
   * - 22
     - first beat
     - 1 on beat 0 only

.. list-table:: map cell
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - intensity
   * - 15:8
     - count, saturating at 255

On ``tile_out`` the core sends the 128 beats of a tile in order, with the
index on every beat, the first flag on beat 0 and tlast on beat 127. On
``tile_in`` the map DMA must send packets of the same form. The core reads
the index of a packet on its first beat. It writes the packet into a slot
only when a slot is waiting for that tile, and otherwise accepts and discards
the whole packet. A slot waits from the moment its request is queued, so a
packet for a tile whose request still waits on ``tile_req`` may be taken as
its answer. A beat outside a packet, which has no first beat before it, is
discarded as well. The DMA may answer outstanding requests in any order.

Request stream
~~~~~~~~~~~~~~

Each transfer on ``tile_req`` requests one tile, {2'b00, ty, tx}. There is no
tlast. Requests leave in tile list order, at most one every other cycle, and
the number outstanding is at most the number of free cache slots (eight).

Pose stream
~~~~~~~~~~~

One pose leaves for every frame that completes, after its pose update and
before its warp, as {pos_y, pos_x, heading}. The first frame after a core
reset sends its initial pose. ``pose_port`` holds two poses. No frame is
admitted while both entries are full, so no pose is lost. The assertion
``pose_not_lost`` in ``pose_port`` checks this.

Settings ring
-------------

.. list-table:: settings, 176 bits, reset value 0
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - format
   * - 23:0
     - init_x
     - initial X, cells Q16.8
   * - 47:24
     - init_y
     - initial Y, cells Q16.8
   * - 63:48
     - init_heading
     - binary angle, 65536 = 360 deg, 0 = +X, counter-clockwise
   * - 79:64
     - fan_half
     - binary angle, half the fan width, below 16384
   * - 95:80
     - beam_scale
     - beam_q8 = (a * beam_scale) >> 14, a measured from the clockwise edge
   * - 111:96
     - range_scale
     - range bins per cell, Q8.8
   * - 119:112
     - range_min
     - cells at range bin 0
   * - 135:120
     - window_angle
     - binary angle per window column (two beams), unsigned
   * - 151:136
     - window_range
     - cells per window row (eight range bins), unsigned Q8.8
   * - 167:152
     - range_max
     - outer range of the fan in cells, for the tile list
   * - 174:168
     - reserved
     - 0
   * - 175
     - valid
     - 1 in every set that the host means the core to use

range_max must be at least range_min + ceil(255 * 256 / range_scale), the
range of bin 255 in cells, or the tile list can miss cells of the fan.

.. list-table:: status word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - frames completed, good frames whose last beat was accepted, mod 2^16
   * - 31:16
     - frames dropped, aborted or of wrong length, mod 2^16
   * - 47:32
     - tiles written back, last ``tile_out`` beat accepted, mod 2^16
   * - 48
     - the core holds a pending set with the valid bit set
   * - 63:49
     - 0

The counters and the settings bit change only at ``clk`` edges. A core reset
clears the counters at the third or fourth ``clk`` edge after its assertion,
so a copy holds either a count from before the reset or 0, and never some
bits of each.

Ring protocol
~~~~~~~~~~~~~

The ring takes its controls at the rising edge of ``ring_clk``. A set is
shifted in least significant bit first, 176 shifts in all, and then taken
over with ``ring_update``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - control
     - action
   * - ``ring_shift``
     - sr <= {ring_din, sr[175:1]}. ``ring_dout`` is sr[0], so the previous
       contents leave bit 0 first.
   * - ``ring_capture``
     - one cycle. sr[63:0] <= status copy, sr[175:64] <= 0. The next 64 shifts
       put status bits 0 to 63 on ``ring_dout``. It takes precedence over
       ``ring_shift``.
   * - ``ring_update``
     - one cycle, with ``ring_shift`` low. The holding register loads sr at
       once if the settings handshake is idle, and a transfer to the core
       starts.

The holding register loads only while the ring's request and the
synchronized acknowledge from the core are both low. An update that arrives
during a transfer is deferred until the handshake is idle, and the holding
register then takes the shift register as it is at that time. The host must
therefore keep ``ring_shift`` and ``ring_capture`` low for 8 ``ring_clk``
cycles after ``ring_update``. Outside a core reset, a set reaches
``settings_pending`` within those 8 cycles.

The ring watches the core's reset through a reset synchronizer on
``ring_clk``. The core's synchronized reset clears the watch at once, and the
watch is released at the second ``ring_clk`` edge after that reset ends, so
the ring sees every core reset, however short against ``ring_clk``. The
watch passes two more ``ring_clk`` stages before the ring's settings logic
uses it, because the reset falls at any time against ``ring_clk``. The ring
therefore drops a settings transfer from the second or third ``ring_clk``
edge after a core reset starts until the fourth or fifth edge after it ends.
An update in that time loads the holding register within one ``ring_clk``
cycle, and the set then goes to the core (Resets). Provided the host keeps
the 8 idle cycles, the holding register takes only a set that the host has
shifted in whole and updated.

Note that a capture replaces the set in sr, so a set must be shifted in again
before the next update, or the core receives a set with the valid bit 0 and
stops admitting frames.

The core hands the status word to the ring continuously through a second
handshake. Its core side (``status_request`` and the acknowledge
synchronizer) is reset by ``ring_rst_n`` through a reset synchronizer on
``clk``, and the core's copy (``status_hold``) has no reset. Each captured
status word is one complete copy that the core has held still since before
the ring saw its request. A captured status is at most 11 ``ring_clk``
cycles (550 ns) old, with the settings bit one ``clk`` cycle older, and each
counter counts its transfer within 2 ``clk`` cycles. While ``ring_clk`` is
stopped no set or status copy crosses, and these limits count only the
cycles in which it runs.

Settings updates
~~~~~~~~~~~~~~~~

``settings_active`` is loaded when an accepted first beat leaves the frame
stream's two-entry input buffer and starts its frame. A first beat taken as
admission ends waits there, with at most one more beat, until the core admits
frames again, and its frame then uses the set pending at that time. An update
during a frame does not change that frame, its pose update or its warp. It
applies from the next frame that starts. A set with the valid bit 0 stops the
admission of new frames after the frame in progress.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - place
     - outcome
   * - frame bank, lanes
     - One round-robin arbiter per bank over the lanes. Grant and bank address
       are formed in the request's cycle. The lane that was granted has the
       lowest priority on that bank in the next cycle, and a waiting lane holds
       its request and is granted within ``LANES`` cycles. A granted request
       returns in cycle 3 and the lane registers it at the end of cycle 3, four
       cycles in all without contention. A lane does not present two slots
       for one bank in a cycle.
   * - frame bank, ingest and lanes
     - Never at the same time, because a frame is admitted only after the
       previous warp has ended.
   * - spectrum buffer
     - Bearing passes make one access a cycle. Range passes read on even
       cycles and write on odd cycles. No macro receives two requests in a
       cycle (assertion in ``spectrum_buffer``).
   * - tile cache macro
     - Each macro arbitrates between the lanes, the stream write and the stream
       read, and every request is granted in bounded time. The order among
       lanes is free, because lanes do not share a tile row, and so do not
       share a word. The stream write fills a slot that has no lane task
       until its tile has arrived, and the stream read empties a slot whose
       rows are all done. A slot being written back is not refilled before
       its last beat is accepted. No two requesters touch one word in a
       cycle, so the order changes timing only.
   * - tile writeback and request of the same tile
     - The core holds a request for a tile until the last ``tile_out`` beat of
       that tile's previous writeback has been accepted, in any frame. The DMA
       must order a read of a tile after an earlier write of the same tile.
   * - unfinished ``tile_out`` packet
     - Only a core reset leaves one. The DMA must discard it when a new first
       beat arrives on ``tile_out`` or a request for that tile arrives on
       ``tile_req``, and it may delay only requests for its own tile.
   * - ``tile_in`` packets
     - Any order among outstanding requests. The core matches the index on a
       packet's first beat. A packet for a tile that no slot waits for
       (unrequested, duplicate, or requested before a core reset) and beats
       without a first beat are accepted and discarded.
   * - frame stream, first beats
     - A first beat aborts a frame in progress, which is dropped and counted.
   * - settings and frames
     - A set applies from the next frame that starts.
   * - ring update and settings transfer
     - An update during a transfer is deferred until the handshake is idle,
       and the host keeps the shift register still for 8 ``ring_clk`` cycles.
   * - ring controls
     - ``ring_capture`` before ``ring_shift``. ``ring_update`` is given alone.
   * - status capture and status transfer
     - A capture takes the last complete status copy and not a mix of two.
   * - pose update and pose buffer
     - No frame is admitted while both pose entries are full.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Each reset
is released at the second rising edge of its own clock after the pin rises,
or the third if the pin changes within the setup and hold window of an edge.
The first cycle after reset is the cycle that follows that edge. The
minimum lengths are 4 ``clk`` cycles (32 ns) for ``rst_n`` and 2 ``ring_clk``
cycles (100 ns) for ``ring_rst_n``, derived in :doc:`specification`.

``rst_n`` alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - during
     - after
   * - ``frame_tready``
     - 0
     - 0 until the core holds a pending set with the valid bit set
   * - ``tile_in_tready``
     - 0
     - 1 in the first cycle after the core's synchronized reset ends, and
       afterwards 0 only while the two-beat ``tile_in`` input buffer is
       full. Beats are accepted and discarded until a slot waits for their
       tile.
   * - ``tile_out_tvalid``
     - 0, a packet in progress stops at the beat it had reached
     - 0 until the first writeback
   * - ``tile_req_tvalid``
     - 0
     - 0 until the first warp
   * - ``pose_tvalid``
     - 0, buffered poses are lost
     - 0 until the first frame's pose, which is the initial pose
   * - ring ports
     - unaffected
     - unaffected

From the second rising ``clk`` edge after ``rst_n`` falls, every output above
is 0, and a transfer at the first edge after the fall may be taken or not.
After the reset the core asks the ring for a resend, and the ring resends its
holding register if the host has updated the ring since the last ring reset,
and the set reaches ``settings_pending`` within 8 ``ring_clk`` cycles after
the core's reset ends. This holds also for a set that the host updated during
the reset.

A core reset alone does not reset the status handshake or ``status_hold``,
which belong to the ring reset. The next copy after a core reset carries the
counters' reset values.

``ring_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - during
     - after
   * - ``ring_dout``
     - 0
     - sr[0], which is 0 until the host shifts
   * - ``ring_shift``, ``ring_update``, ``ring_capture``
     - ignored
     - taken from the first cycle after reset. A capture returns 0 until the
       core's next status transfer, a few ``ring_clk`` cycles later.
   * - ``frame_tready``
     - the frame in progress is accepted to its end, then 0
     - 0 until the host has sent a set with the valid bit set
   * - other ``clk`` ports
     - unaffected, the warp and writebacks go on
     - unaffected

While the core sees the ring in reset it clears the valid bit of
``settings_pending``. The ring sends nothing to the core after its reset
until the host's next update, so the holding register, which the ring reset
does not clear, is not delivered again. The next frame continues the pose
chain, and the initial pose in the new set is not used.

Both resets
~~~~~~~~~~~

Each port behaves as under its own reset. After both, no frame is admitted
until the host has shifted in and updated a set with the valid bit set, and
the first frame takes its initial pose from that set. The resets can be
asserted and released in any order.
