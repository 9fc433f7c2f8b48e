Pollino-MOS specification
=========================

Pollino-MOS registers each polar sonar frame against the previous one and
blends it into a tiled intensity map. It is one flat level, ``pollino_mos``,
in IHP SG13G2 at 125 MHz, with fifteen RM_IHPSG13_1P_512x64_c2_bm_bist macros
and about 110,000 placed cells. The ports, stream rules and settings ring are
given in :doc:`interface`, and the chip-level notes in :doc:`integration`.

A frame of 128 beams by 256 range bins enters on the frame stream and is
written into eight frame banks. While it arrives, ingest averages it into a
64 by 32 correlation window, whose rows go straight to the FFT engine. After
the last beat the engine completes a 2D phase correlation against the
previous frame, and the correlator turns the correlation peak into a new
pose, which leaves on the pose stream. The tile sequencer then lists the map
tiles that the new fan touches, requests them from the map DMA, and hands
their rows to the warp lanes. Each lane maps a cell back into the frame,
interpolates the sample and blends it into the cell. Finished tiles are
written back on the tile output stream. The next frame is admitted when the
warp has ended.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 60 8 12

   * - unit
     - function
     - macros
     - cells (estimate)
   * - ``frame_ingest``
     - accepts beats, checks frame length, writes the banks, builds the window
     -
     - 4k
   * - ``frame_store``
     - eight frame banks, write byte select, read-data registers
     - 8
     - 3k
   * - ``bank_crossbar``
     - one round-robin arbiter per bank, address select, return to lanes
     -
     - 8k
   * - ``fft_engine``
     - radix-2^2 SDF transform of 64 or 32 points, pass control, normalization
     -
     - 12k
   * - ``spectrum_buffer``
     - 2,048 complex bins of 16 bits, transpose addressing
     - 2
     - 2k
   * - ``phase_correlator``
     - bin phase, reference phases, phasor, peak, refinement, pose update
     - 1
     - 11k
   * - ``warp_lane`` (``LANES``)
     - cell mapping, bank fetch with word reuse, bilinear sample, blend
     -
     - 8k each
   * - ``tile_cache``
     - eight tile slots, per-macro arbitration of lanes and streams
     - 4
     - 4k
   * - ``tile_sequencer``
     - tile list, requests, slot allocation, row dispatch, writeback order
     -
     - 4k
   * - ``map_dma_port``, ``pose_port``
     - tile, request and pose streams with skid buffers
     -
     - 3k
   * - ``config_ring``
     - ring shift, holding and status registers on ``ring_clk``, handshakes
     -
     - 3k

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x64``, ``clock_gate`` (sg13g2_slgcp_1), ``sync_cell`` and
``reset_sync``. A wrapper request (``en``, ``we``, ``addr``, ``wdata``) made in
cycle 0 is taken by the macro at the edge that ends cycle 0, and ``rdata`` is
a register that holds the data during cycle 2. A_DLY is tied to 1 and the
BIST inputs are tied inactive.

With six lanes the table sums to about 102,000 synthesized cells, about
15,000 of them flip-flops. Scan flip-flops (sg13g2_sdfrbp_1) take 68.9 um2,
and the clock tree and repair add 10 to 20%, so the placed cell area is
expected near 2.1 mm2. It must not exceed 2.25 mm2 (see Floorplan).

Frame banks
-----------

A frame is 4,096 beats in range-major order. Beat k carries range bin
r = k >> 4 and beams b = 8(k & 15) + i in byte i, 8-bit unsigned.
``frame_tuser`` marks beat 0 and ``frame_tlast`` beat 4095.

Sample (b, r) is stored as follows:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - bank
     - (b + 2(r >> 3)) & 7
   * - word
     - (b >> 3) * 32 + (r >> 3)
   * - byte lane
     - r & 7, bits 8(r & 7) + 7 : 8(r & 7)

A bank word holds eight range bins of one beam, and each bank holds 16 beam
groups of 32 words. On beat k all eight bytes share the word address and the
byte lane, and they fall into eight different banks because the bank index
(i + 2(r >> 3)) & 7 differs for each byte i. Bank j receives byte
(j - 2(r >> 3)) & 7. The byte is replicated on A_DIN and selected by A_BM.

A lane needs the 2x2 neighborhood (b, r), (b+1, r), (b, r+1), (b+1, r+1).
With q = r >> 3 and B = (b + 2q) & 7, the neighborhood takes one of two
shapes:

* r & 7 < 7: rows r and r+1 share a word, so two words are read, in banks B
  and B+1.
* r & 7 = 7: row r+1 lies in word q+1, whose bank index is 2 higher, so the
  four words are in banks B, B+1, B+2 and B+3.

In both cases the words lie in different banks, so a lane can fetch a whole
neighborhood in one cycle without conflict with itself. Without the skew by
range, (b, r) and (b, r+1) would be two words of one bank whenever r & 7 = 7.
A neighborhood with beam index 127 or range index 255 is outside the frame,
so beam 128 and range 256 are not addressed.

The lane numbers its bank requests as slots: slot 0 is the word of (b, r),
slot 1 of (b+1, r), slot 2 of (b, r+1) and slot 3 of (b+1, r+1). Slots 2 and
3 are used only when r & 7 = 7. Ingest writes and lane reads do not overlap in
time, because a frame is admitted only after the previous warp has ended.

Correlation window
------------------

The window value is

  w(u, v) = (sum of s(2u + e, 8v + t) over e = 0..1, t = 0..7) >> 4

for u = 0..63 and v = 0..31, an 8-bit mean of two beams over eight range
bins. Row v is complete after beat 16(8v + 7) + 15 and is streamed to the
FFT engine in the following cycles, u = 0..63, one value a cycle.

Spectrum path
-------------

The FFT engine is a radix-2^2 single-path delay feedback pipeline,
decimation in frequency, with natural-order input and bit-reversed output.
It transforms 64 points along bearing (u) or 32 points along range (v).
Every butterfly output is (a + b) >>> 1 or (a - b) >>> 1, multiplication by
-j is exact, twiddles are Q1.14 values round(16384 cos) and round(16384 sin),
and a twiddle product is rounded as (p + 8192) >>> 14 and saturated to 16
bits. The inverse transform uses conjugate twiddles and +j. The stage order
is the one in the reference model (``model/pollino/fft.py``), which the RTL
follows bit for bit.

A frame takes five passes over the 64 x 32 window, one bin a cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - pass
     - points
     - data
   * - forward bearing
     - 64
     - window rows during ingest, input w(u, v) << 6 with zero imaginary part,
       results to the spectrum buffer
   * - forward range
     - 32
     - columns from the buffer, results to the correlator, phasors back to
       the buffer
   * - inverse range
     - 32
     - phasor columns, results to the buffer
   * - inverse bearing
     - 64
     - rows from the buffer, results streamed to the peak search
   * - neighbor rows
     - 64
     - rows v-1, v and v+1 (mod 32) of the peak, recomputed from the buffer

Bin (u, v) is held in spectrum macro u & 1, at address (u >> 1) * 16 + (v >> 1),
in half v & 1 (bits 32(v & 1) + 31 : 32(v & 1), as {im, re}). A word holds
two range-adjacent bins of one bearing column. Bearing passes touch one bin a
cycle and alternate between the macros. Range passes read one word (two bins)
on even cycles and write a packed pair on odd cycles, so a macro takes at most
one access a cycle whatever the pipeline latency. An assertion in
``spectrum_buffer`` checks that no macro receives two requests in one cycle.

Pass normalization
~~~~~~~~~~~~~~~~~~

Every butterfly halves its result, so a transform of a pass carries no
exponent of its own that depends on data. Scaling that depends on data is
applied once per pass:

* M is the OR of |re| and |im| over every value that the pass writes into
  the spectrum buffer, with |-32768| taken as 32767.
* shift = 14 - msb(M), clipped at 0, and 0 when M = 0.
* Every input of the next pass that reads those values is shifted left by
  that one shift.

For the forward range pass the values written are the phasors, so the
inverse range pass is normalized by the phasors and not by the forward
range results, which only the correlator sees. The neighbor rows are
recomputed with the same shift as the inverse bearing pass, so they are bit
identical to the rows that the peak search saw.

All transforms of a pass therefore share one exponent, and the peak search
and the sub-bin refinement compare values on a common scale. No exponent is
stored with the spectrum.

Correlation, peak and pose
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin of the forward range pass the correlator takes the phase as the
vectoring angle of (re, im), reads the previous frame's phase from the
reference macro and writes the new phase in its place. The reference macro
holds 2,048 phases of 16 bits in forward range pass order, phase k in word
k >> 2 at bits 16(k & 3) + 15 : 16(k & 3). The phasor is rotation(d) with
d = phase - reference (mod 2^16), written back as (re, im) = (cos, sin). This
is the product with the conjugate of the previous phase-only spectrum. The
first frame after a core reset has no reference (``has_reference`` is 0). It
stores its phases only and skips the inverse passes.

The peak is the largest re of the inverse bearing pass, and the first in
stream order wins a tie. Its lags are lu = u, or u - 64 when u >= 32, and
lv = v, or v - 32 when v >= 16. On each axis the peak value c0 and its two
neighbors cm and cp (u - 1 and u + 1 mod 64 in row v, rows v - 1 and v + 1
mod 32 in column u) give

  delta_q8 = trunc((cm - cp) * 128 / (cm - 2 c0 + cp))

which is 0 when the divisor is 0 and is clamped to [-128, 128]. The result
is du on the bearing axis and dv on the range axis.

The pose update is, with all position values modulo 2^24:

* heading' = heading - (((lu * 256 + du) * window_angle) >>> 8)
* m = -(((lv * 256 + dv) * window_range) >>> 8), in cells Q.8
* (c, s) = rotation(heading')
* pos_x' = pos_x + ((m * c) >>> 14), pos_y' = pos_y + ((m * s) >>> 14)

The first frame after a core reset takes the pose (init_x, init_y,
init_heading) from its settings.

Arithmetic
----------

The CORDIC table is A_i = round(atan(2^-i) * 65536 / (2 pi)) for i = 0..15.
Both CORDIC forms are shared by the correlator and the lanes, and the
reference model (``model/pollino/cordic.py``) is the bit-exact definition.

Vectoring of signed (x, y), internal width two bits above the input width:
if x < 0, start from (-x, -y, 32768), else from (x, y, 0). For i = 0..15, if
y >= 0 then (x, y, z) becomes (x + (y >>> i), y - (x >>> i), z + A_i), else
(x - (y >>> i), y + (x >>> i), z - A_i). The angle is z mod 2^16 and x is
K = 1.6467602 times the magnitude.

Rotation of a 16-bit angle a, 18 bits internal: start from x = 9949, y = 0,
z = a as signed 16 bits. If a[15:14] is 01 or 10, start instead from
x = -9949 and z = a - 32768 as signed 16 bits. For i = 0..15, if z >= 0 then
(x, y, z) becomes (x - (y >>> i), y + (x >>> i), z - A_i), else
(x + (y >>> i), y - (x >>> i), z + A_i). The result is cos = x, sin = y in
Q1.14.

Lane mapping
~~~~~~~~~~~~

For cell (cx, cy) of tile (tile_x, tile_y):

#. Xc = ((tile_x * 32 + cx) << 8) + 128, Yc likewise.
#. dx = Xc - pos_x and dy = Yc - pos_y, wrapped at 2^24 into signed 24 bits.
   The cell is outside if |dx| or |dy| >= 2^20 (4,096 cells).
#. (rho, phi) = vectoring(dx, dy) with a 22-bit input, and
   rho_q8 = (rho * 39797) >> 16.
#. range_q8 = ((rho_q8 - (range_min << 8)) * range_scale) >> 8. The cell is
   outside if range_q8 < 0.
#. a = (phi - heading + fan_half) as signed 17 bits. The cell is outside if
   a < 0 or a > 2 fan_half.
#. beam_q8 = (a * beam_scale) >> 14, with b = beam_q8 >> 8, fb = beam_q8 & 255,
   r = range_q8 >> 8 and fr = range_q8 & 255. The cell is outside if
   b >= 127 or r >= 255.

A cell outside is left unchanged and costs a lane one cycle. A cell inside
is sampled and blended.

Bilinear sample and blend
~~~~~~~~~~~~~~~~~~~~~~~~~

With s00 = s(b, r), s10 = s(b+1, r), s01 = s(b, r+1) and s11 = s(b+1, r+1):

* top = s00 (256 - fb) + s10 fb
* bot = s01 (256 - fb) + s11 fb
* s = (top (256 - fr) + bot fr + 32768) >> 16

A map cell is {count[7:0], intensity[7:0]}. With I and c the old intensity
and count, the blend gives I' = s when c = 0, and otherwise
I' = I + (((s - I) * R[c] + 32768) >>> 16) with R[c] = round(65536 / (c + 1)).
The count becomes c' = min(c + 1, 255).

Warp
----

Tile list
~~~~~~~~~

The candidates are tx = ((px_int - range_max) >> 5) to
((px_int + range_max) >> 5) and the same for ty, in raster order with ty
outer and tx inner. px_int = pos_x >> 8 in signed arithmetic, and the
candidate cell range is clamped to 0..65535, so the list does not wrap at
the map edge. A tile is listed when all of the following hold, with
distances measured to cell centers:

#. The point of the tile nearest the apex is within range_max. The apex is
   clamped to the rectangle spanned by the tile's corner cell centers to find
   that point.
#. The tile's farthest corner cell center is at range_min or beyond.
#. Not all four corner cell centers lie outside the clockwise edge ray
   (heading - fan_half).
#. Not all four corner cell centers lie outside the counter-clockwise edge
   ray (heading + fan_half).

Testing the outer range at the nearest point, and not at the corners, keeps
a tile whose edge the far arc enters between two corners. An edge ray
rejects a tile only when the whole tile lies on its outer side, because the
corner cell centers span every cell center of the tile.

The test must be conservative: a tile that holds a cell which the lane
mapping places inside the frame is always listed. The integer formulation
(squared distances in Q.8 units, with the margin that the CORDIC error
needs) is the one in the reference model (``model/pollino/sequencer.py``).
The list is conservative only when range_max is at least the range of bin
255, range_min + ceil(255 * 256 / range_scale) cells.

Requests, slots and rows
~~~~~~~~~~~~~~~~~~~~~~~~

Tiles are requested in list order, each into a free cache slot. A tile is not
requested while a writeback of the same tile is unfinished, in this or an
earlier frame, that is until the last ``tile_out`` beat of that writeback has
been accepted. Once a slot's tile has arrived, its 32 rows are given to
lanes as lanes become free, and each row goes to one lane. When all
rows of a slot are done, the slot is written back on ``tile_out`` and is free
again when the last beat has been accepted. The writeback may overlap the
next frame's ingest.

Lanes and crossbar
~~~~~~~~~~~~~~~~~~

A lane accepts one cell a cycle. It keeps the four words of its current
neighborhood and requests banks only for the words that change, so along a
tile row most cells need no bank read. It sustains at least half a cell a
cycle with bank conflicts and cache waits. Cells outside the fan pass at one
a cycle.

The crossbar has one round-robin arbiter per bank over the lanes. The grant
and the bank address are formed in the request's cycle. Read latency is
exactly four cycles for every lane:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - step
   * - 0
     - lane request register, wire to the bank, grant, address select, SRAM
       address setup
   * - 1
     - SRAM access, A_DOUT registered beside the macro
   * - 2
     - bank data selected for the lane and registered at the lane side of the
       crossbar
   * - 3
     - data registered in the lane

An assertion in ``bank_crossbar`` checks that every granted request returns
in cycle 3. The arbiters and the tile sequencer use registered next-state
coding (Practical VHDL Optimization for Timing-Critical FPGA Applications,
section 3).

Tile cache
~~~~~~~~~~

A map tile is 32 x 32 cells in 256 words of 64 bits. Cell (cx, cy) lies in
word w = cy * 8 + (cx >> 2), at bits 16(cx & 3) + 15 : 16(cx & 3). The cache
holds eight slots in four macros, with word w of slot s in macro w & 3 at
address s * 64 + (w >> 2). A 128-bit stream beat b holds words 2b and 2b+1,
so it touches macros 0 and 1 for even b and 2 and 3 for odd b. A lane reads
and writes one word for every four cells. Each macro has its own arbiter
over the lanes and the two stream ports, and every request is granted in a
bounded time. The order among requesters is free, because no two of them
touch the same slot at once (see :doc:`interface`).

Frame cycle budget
------------------

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - phase
     - cycles
   * - ingest, with the forward bearing pass alongside
     - 4,250
   * - forward range pass and correlation
     - 2,250
   * - inverse range pass
     - 2,250
   * - inverse bearing pass and peak search
     - 2,200
   * - neighbor rows, sub-bin refinement, pose update, first tile arrives
     - 450
   * - warp of 32 fully covered tiles (32,768 cells at 3 a cycle, with ramp)
     - 11,400
   * - total
     - 22,800

The limit is 24,000 cycles for a frame that touches up to 32 tiles. The
phases before the warp take 11,400 cycles, which leaves 12,600 for the warp.
With about 480 cycles of ramp, the lanes must blend
32,768 / 12,120 = 2.7 cells a cycle, and at half a cell a cycle per lane that
needs at least six lanes. ``LANES`` is therefore 6 to 8. A listed cell
outside the fan costs 1/``LANES`` of a cycle instead of 2/``LANES``.

The workload run of the testbench measures the period from one frame's first
beat to the next with a map DMA model that answers each request after 32
cycles and never stalls, and prints it as ``FIGURE frame_cycles N``.

Settings
--------

The settings are a 176-bit set whose fields are listed in :doc:`interface`.
The host shifts a set into the ring and updates it, and the ring transfers it
into ``settings_pending`` in the core. ``settings_active`` is loaded from
``settings_pending`` at every accepted first beat, and every unit reads
``settings_active``. A frame therefore uses one set from its first beat to
the end of its warp.

Frames are admitted only while the core holds a pending set whose valid bit
(bit 175) is 1 and the previous warp has ended. The host writes the valid
bit as 1 in every set it means to use. The ring sends no set to the
core after a ring reset until the host has updated the ring again, and the
core clears the valid bit of ``settings_pending`` while it sees the ring in
reset through a synchronizer. So after ``ring_rst_n`` alone, or after both
resets, no frame is admitted until the host has sent a set with the valid
bit set, and the first frame after both resets takes its initial pose from
that set. After ``rst_n`` alone the ring resends the set it holds.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 8 ns
     - 40 ns
     - every unit except the ring side of ``config_ring``
   * - ``ring_clk``
     - 50 ns
     - 40 ns
     - ring shift, holding and status registers, asynchronous to ``clk``

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
also at the fast corner (1.32 V, -40 C). Setup uncertainty is 240 ps and hold
uncertainty 40 ps, with a transition limit of 1.2 ns on core nets. A stage
holds about 5.5 ns of logic, at most one 16 x 16 multiply or a 24-bit add and
a mux. The SRAM clock-to-output is 6.4 to 6.6 ns at the slow corner, so
A_DOUT goes straight into the wrapper register.

Three things cross between the clocks: the settings (ring to core), the
status word (core to ring) and the ring reset level (ring to core). Settings
and status each use a four-phase request and acknowledge handshake of
synchronized levels, and the data register on the sending side loads only
while request and acknowledge are both low. Every crossing path is bounded by
set_max_delay 8 ns with -ignore_clock_latency and set_false_path -hold. The
bound is one ``clk`` period, so the data has settled before the two-flop
synchronizer on the request can show it.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released
through a ``reset_sync`` in its own domain. A reset clears only the logic of
its own domain.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - leaves
   * - ``rst_n``
     - every control register on ``clk``: ``settings_pending``,
       ``settings_active``, ingest and counters, pass control,
       ``has_reference``, pose, tile sequencer and slots, arbiters, lanes,
       skid buffers, the core sides of both handshakes
     - SRAM contents, registers without reset, all of the ring side
   * - ``ring_rst_n``
     - the ring shift register, the ring sides of both handshakes, the ring's
       status copy, the record that the holding register has been updated
     - the holding register, all of the core, including pose, reference and
       map state

After ``rst_n`` alone the tile cache contents are abandoned, and a tile
writeback in flight stops at the beat it had reached. The map DMA discards
such a packet as described in :doc:`interface`. The core requests the
ring's set again, and the next frame starts a new pose chain from the
initial pose. After ``ring_rst_n`` alone the frame in progress and its warp
finish with their own set, and the next admitted frame is registered
against the last one, so the pose chain continues.

Minimum lengths
~~~~~~~~~~~~~~~

The reset pins have no input delay. Their path to every register they clear
is bounded at 8 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``rst_n``, in ``clk`` periods
     - periods
   * - assertion reaches every ``clk`` register (8 ns bound)
     - 1
   * - reset held across two edges, so that both stages of ``reset_sync``
       and of every ``clk`` synchronizer are at their reset value at a clock
       edge
     - 2
   * - unknown phase of the pin against ``clk``
     - 1
   * - minimum, 32 ns
     - 4

The ring reset must last until the core has seen it and dropped its side of
the settings handshake, so that the ring's acknowledge synchronizer reads the
true level when the ring leaves reset. In the core that takes the 8 ns bound,
two synchronizer stages, the phase of ``clk`` and one register, 40 ns in all.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - ``ring_rst_n``, in ``ring_clk`` periods
     - periods
   * - core sees the ring reset and clears its handshake side (40 ns)
     - 1
   * - unknown phase of the pin against ``ring_clk``
     - 1
   * - minimum, 100 ns
     - 2

Each internal reset is released at the second rising edge of its clock after
the pin rises (the third if the pin changes within the setup and hold window
of an edge). With ``scan_mode`` at 1 the reset synchronizers are bypassed and
the pins reset the registers directly.

Scan and test
-------------

Full scan uses sg13g2_sdfrbp cells, swapped in after the floorplan and
stitched by location after global placement, in 17 chains: 16 on ``clk`` and
one on ``ring_clk``. With about 15,000 flip-flops the ``clk`` chains hold
about 910 cells each, 36 us of shift at 40 ns. ``scan_out`` is tied to 0 in
the RTL and connected by the stitching.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_mode``
     - 0 by case analysis
     - 1, bypasses the reset synchronizers
   * - ``scan_en``
     - 0 by case analysis
     - timed input, drives SCE of every clock gate

Clock gates are sg13g2_slgcp_1 cells behind ``clock_gate``, one per lane, one
for the FFT engine and correlator and one for ingest, so ``LANES`` + 2 in
all. SCE is driven by ``scan_en``, so every gated register shifts.

Floorplan
---------

The outline is a 3:2 rectangle set by a utilization of 66%, with a 10 um
margin between core and die:

  A_core = (A_cells + A_macros) / 0.66, H = sqrt(A_core / 1.5), W = 1.5 H

A macro is 784.48 x 191.34 um (0.1501 mm2), so A_macros = 2.2515 mm2.

.. list-table::
   :header-rows: 1

   * - placed cell area
     - core W x H (um)
     - die area
   * - 2.00 mm2
     - 3,109 x 2,072
     - 6.55 mm2
   * - 2.10 mm2
     - 3,145 x 2,097
     - 6.70 mm2
   * - 2.25 mm2
     - 3,199 x 2,132
     - 6.93 mm2

The die reaches 7 mm2 at 2.30 mm2 of cells, so 2.25 mm2 is the limit. The
working outline is the core of 3,110 x 2,070 um for 2.0 mm2 of cells.
RTL freeze has not been declared. At freeze the outline is derived again with
the same formula from the measured placed cell area, and the regions below
are scaled to it.

Macros are placed R0 or MX on the placement grid (0.48 x 3.78 um sites), with
their Metal2 pins facing a channel. Regions in x, from the core's west edge:

.. list-table::
   :header-rows: 1
   :widths: 18 17 65

   * - region
     - x (um)
     - contents
   * - west strip
     - 0 to 100
     - frame input registers, write-bus spine
   * - west column
     - 100 to 885
     - frame banks 0 to 7 in four facing pairs, bottom to top, with 100 um
       pin channels and 20 um between pairs
   * - crossbar band
     - 905 to 1,205
     - arbiters, address drivers, return selects at mid-height
   * - center
     - 1,205 to 2,185
     - lanes, tile sequencer, ring
   * - east column
     - 2,205 to 2,990
     - from the south: tile cache 0 to 3 in two facing pairs, spectrum
       buffer 0 and 1 facing each other across a 270 um region for the FFT
       engine, the phase reference macro with pins up and the correlator in
       a 100 um channel under the north edge
   * - east strip
     - 2,990 to 3,110
     - map DMA stream registers

The west column stack is 4 x (2 x 191.34 + 100) + 3 x 20 = 1,991 um, and the
east column stack is 985 + 653 + 291 plus two 20 um gaps, 1,969 um. Both fit
the core height of 2,070 um.

A pin channel of 100 x 784 um lies between two rows of 348 Metal2 pins. It
holds the 128 A_DOUT capture registers of its two macros (8,800 um2, 11% of
the channel), the input drivers, and free sites for the late change. The
crossbar band carries the bank buses north and south. Its worst cut, at the
return selects at mid-height, carries about 340 wires, against about 750
north-south tracks in 300 um (2.5 usable tracks per um). Each lane's return
bus runs east from there, so no bank bus spans the full column.

At the average placed cell area of 18 um2, the regions fill as follows:

.. list-table::
   :header-rows: 1

   * - region
     - area (mm2)
     - cells
     - density
   * - center (lanes, sequencer, ring)
     - 2.03
     - 55k
     - 49%
   * - crossbar band
     - 0.62
     - 8k
     - 23%
   * - FFT region and spectrum buffer logic
     - 0.21
     - 14k
     - 120%
   * - correlator channel
     - 0.08
     - 11k
     - 250%

The FFT engine and the correlator do not fit their east column regions at
that average. Both are kept next to their macros and extend west into the
eastern edge of the center region with about 0.25 mm2 of cells, which brings
the center to about 61%. The density map of the first placement decides the
split.

Over the macros only Metal5 carries signals, and only horizontally, so no
signal crosses a macro column north to south. Signals route on Metal1 to
Metal5.

Power grid
----------

The block has one supply, VDD, and ground, VSS. The macro VDDARRAY pins are
connected to VDD. The grid is:

* Metal1 rails along every row, 3.78 um apart.
* TopMetal1 vertical and TopMetal2 horizontal straps over the whole core,
  with via stacks down to the rails.
* Metal5 horizontal straps over each macro, crossing its vertical Metal4 VDD,
  VDDARRAY and VSS pins (2.81 um wide, at an 11.24 um pitch), and connected up
  to TopMetal1.

The supply pins are on TopMetal2. The static IR drop budget is 3% per rail,
36 mV on VDD and 36 mV on VSS at the nominal 1.2 V. The block is flat, so the
whole budget belongs to this level. The drop is analysed with the activity of
the testbench workload run.

Late change
-----------

The base revision is closed to the base limits. The late change (revision
``pollino_mos_eco``) tightens hold uncertainty to 60 ps and the transition
limit to 0.8 ns. It is a script on the routed base database that adds hold
buffers and resizes cells, with the clock tree and placement frozen. Existing
cells move only to legalize. Setup must still be met, and the result must be
proved equivalent to the frozen netlist.

At most 3% of instances may be added or resized, about 3,300 of 110,000.
Hold buffers stay under 2% of cell area, about 40,000 um2 at 2.0 mm2, which
is about 2,450 sg13g2_dlygate4sd3_1 (16.3 um2) or 5,500 sg13g2_buf_1
(7.3 um2). The instance limit is reached first, so the repair must prefer
resizing and few, strong delay cells. The free sites for them are kept in
the pin channels and beside the crossbar band.

Verification runs
-----------------

The testbench runs below, the two assertions named above, and the flow's own
runs cover the design review (:doc:`design_review`).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it checks
   * - ``test=workload``
     - sustained frames with a wide fan and an oblique narrow fan, frame period
       against 24,000 cycles, activity for power
   * - ``test=bank_edges``
     - cells at range 8k + 7, beams 126 and 127, ranges 254 and 255
   * - ``test=peak_edges``
     - correlation peaks in row 0, row 31 and column 63
   * - ``test=subbin``
     - a range shift of 0.4 window rows: lv = 0, and dv is nonzero with the
       sign of the shift
   * - ``test=fan_edges``
     - apex at cell (16, 29), heading +y, range_max 100, wide fan: tile
       (0, 4) is listed and its first row blended
   * - ``test=truncated``
     - a frame cut at beat 3,000 followed by a good frame
   * - ``test=resets``
     - each reset alone and both, at minimum length, in mid-traffic, in each
       cycle of a settings transfer, from a random state, and a transfer in
       the first cycle after each reset
   * - ``test=settings_late``
     - frames streaming before the first set, and ``ring_rst_n`` alone in
       mid-operation: no frame admitted before a valid set, first pose equal
       to the set's initial pose
   * - ``test=reset_warp``
     - ``rst_n`` in mid-warp with packets open on both tile streams, map
       compared after recovery
   * - ``test=reset_writeback``
     - ``rst_n`` after 60 beats of the first writeback, same initial pose
       again, frame completes on the old copy
   * - ``test=tile_out_stall``
     - ``tile_out_tready`` held low into the next frame's warp, no lost blend

In every run the testbench checks that each tile holding a cell which the
lane mapping places in the frame has been requested.
