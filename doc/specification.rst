Pollino-MOS specification
=========================

Pollino-MOS registers each polar sonar frame against the previous one and
blends it into a tiled intensity map. It is one flat level, ``pollino_mos``,
in IHP SG13G2 at 125 MHz, with fifteen RM_IHPSG13_1P_512x64_c2_bm_bist macros
and four warp lanes. The ports, stream rules and settings ring are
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
     - cells (plan estimate)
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
   * - ``status_counters``
     - frame, drop and writeback counters and the settings bit of the status
       word, cleared at ``clk`` edges
     -
     - 0.3k

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x64``, ``clock_gate`` (sg13g2_slgcp_1), ``sync_cell`` and
``reset_sync``. A wrapper request (``en``, ``we``, ``addr``, ``wdata``) made in
cycle 0 is taken by the macro at the edge that ends cycle 0, and ``rdata`` is
a register that holds the data during cycle 2. A_DLY is tied to 1 and the
BIST inputs are tied inactive.

The estimates in the table were made before the RTL was written. Every unit
came out 1.5 to 2.6 times larger in synthesis, and the resulting area is
given under Cell area.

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

A lane requests each word of a neighborhood on slot bank & 3 and keeps the
returned word in its held entry bank & 3. The words lie in consecutive banks,
so their slots differ and a lane never presents two slots for one bank in a
cycle. The words of (b, r+1) and (b+1, r+1) are requested only when
r & 7 = 7. Ingest writes and lane reads do not overlap in time, because a
frame is admitted only after the previous warp has ended.

Correlation window
------------------

The window value is

  w(u, v) = (sum of s(2u + e, 8v + t) over e = 0..1, t = 0..7) >> 4

for u = 0..63 and v = 0..31, an 8-bit mean of two beams over eight range
bins. Row v is complete after beat 16(8v + 7) + 15. It is streamed to the FFT
engine on 64 consecutive cycles, u = 0..63, starting 2 cycles after that beat
has left the input buffer, so row 31 starts in the cycle after
``frame_done``. Rows arrive in order, and row starts are at least 64 cycles
apart. The engine asserts both rules. A ``frame_abort`` stops a row in
flight.

Spectrum path
-------------

The FFT engine is a radix-2^2 single-path delay feedback pipeline,
decimation in frequency, with natural-order input and bit-reversed output.
It transforms 64 points along bearing (u) or 32 points along range (v).
Every butterfly output is (a + b) >>> 1 or (a - b) >>> 1, multiplication by
-j is exact, twiddles are Q1.14 values round(16384 cos) and round(16384 sin),
and a twiddle product is rounded as (p + 8192) >>> 14 and saturated to 16
bits. The inverse transform uses conjugate twiddles and +j. The reference
model (``model/pollino/fft.py``) defines the stage order below, and the RTL
follows it bit for bit.

A butterfly of span D pairs position n with n + D, and the sample at n + D is
multiplied by -j first when the table says so and bits D and 2D of its
position n + D are both set. Twiddle exponents are in units of W64, with n
the position at that step.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - step
     - operation
     - detail
   * - 1
     - butterfly span 32
     - bypassed for 32 points
   * - 2
     - butterfly span 16
     - -j applies
   * - 3
     - twiddle
     - W64^((n & 15)(k1 + 2 k2)) with k1 = bit 5 and k2 = bit 4 of n
   * - 4
     - butterfly span 8
     -
   * - 5
     - butterfly span 4
     - -j applies
   * - 6
     - twiddle
     - W64^(4 (n & 3)(k1 + 2 k2)) with k1 = bit 3 and k2 = bit 2 of n
   * - 7
     - butterfly span 2
     -
   * - 8
     - butterfly span 1
     - -j applies

A 32-point transform runs steps 2 to 8. Its span-16 butterfly has no -j,
because bit 32 of its positions is never set, and its first twiddle is
W32^(n & 15) on the positions with bit 4 set and 1 elsewhere. Output position
p holds frequency bitrev6(p) for 64 points and bitrev5(p) for 32 points.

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
     - columns from the buffer, results to the correlator as index
       k = 32u + p (u the bearing-frequency column, p the output position),
       phasors back to the buffer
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
cycle and alternate between the macros. A range pass reads one word (two
bins) on even cycles. It writes output positions p and p + 16 of a column
together as one word on odd cycles, because they are range frequencies
bitrev5(p) and bitrev5(p) + 1. A macro therefore takes at most one access a
cycle whatever the pipeline latency. The assertion ``one_request_per_macro``
in ``spectrum_buffer`` checks this.

Pass normalization
~~~~~~~~~~~~~~~~~~

Every butterfly halves its result, so a transform of a pass carries no
exponent of its own that depends on data. Scaling that depends on data is
applied once per pass:

* M is the OR of abs(re) and abs(im) over every value that the pass writes
  into the spectrum buffer, with abs(-32768) taken as 32767.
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

In simulation the forward range, inverse range and inverse bearing passes
take 6,534 to 6,578 cycles from ``frame_done`` to the end of the inverse
bearing pass. A neighbor request (``nb_req``) is answered with ``nb_done``
after 275 cycles.

Correlation, peak and pose
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin of the forward range pass the correlator takes the phase as the
vectoring angle of (re, im), reads the previous frame's phase from the
reference macro and writes the new phase in its place. The reference macro
holds 2,048 phases of 16 bits in forward range pass order, phase k in word
k >> 2 at bits 16(k & 3) + 15 : 16(k & 3). The phasor is rotation(d) with
d = phase - reference (mod 2^16), written back as (re, im) = (cos, sin). This
is the product with the conjugate of the previous phase-only spectrum.
Phasors return to the engine in order, 34 cycles after their forward range
bins.

``has_reference`` is 0 after a core reset and is set when bin 2047 of the
first forward range pass leaves the phase CORDIC. The engine samples it once,
at the start of each forward range pass. A frame without a reference reads
every reference phase as 0 and stores its own phases. It skips the inverse
passes, loads the initial pose and signals ``pose_valid`` at the end of its
forward range pass.

.. list-table:: correlator timing with a reference
   :header-rows: 1
   :widths: 70 30

   * - interval
     - cycles
   * - forward range bin to its phasor
     - 34
   * - ``inv_pass_done`` to ``nb_req``
     - 3
   * - last neighbor sample to ``pose_valid``
     - at most about 90
   * - ``nb_req`` to ``pose_valid``, measured
     - 256 to 296

The peak is the largest re of the inverse bearing pass, and the first in
stream order wins a tie. The inverse bearing pass streams rows v = 0 to 31
in order, each in output position order (u = bitrev6(p)). The peak's lags
are lu = u, or u - 64 when u >= 32, and lv = v, or v - 32 when v >= 16. On
each axis the peak value c0 and its two neighbors cm and cp (u - 1 and u + 1
mod 64 in row v, rows v - 1 and v + 1 mod 32 in column u) give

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
The correlator, the lanes and the tile list use the two CORDIC forms below,
and the reference model (``model/pollino/cordic.py``) is their bit-exact
definition.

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
   The cell is outside if abs(dx) or abs(dy) >= 2^20 (4,096 cells).
#. (rho, phi) = vectoring(dx, dy) with a 22-bit input, and
   rho_q8 = (rho * 39797) >> 16.
#. range_q8 = ((rho_q8 - (range_min << 8)) * range_scale) >> 8. The cell is
   outside if rho_q8 < range_min << 8.
#. a = signed16(phi - heading) + fan_half as a signed 17-bit value, so the
   difference wraps at 2^16 before fan_half is added. The cell is outside if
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

The tile list is exact integer arithmetic, defined by the reference model
(``model/pollino/sequencer.py``). On each axis the apex cell is p = pos >> 8,
and the candidate tiles run from max(p - range_max, 0) >> 5 to
min(p + range_max, 65535) >> 5, so the list does not wrap at the map edge.
Candidates are taken in raster order with ty outer and tx inner. The cell
centers of tile t span [t * 8192 + 128, t * 8192 + 8064] in Q.8 on each axis.
A candidate is listed when it passes all of these tests:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - test
     - rule
   * - outer range
     - nx and ny are the distances on each axis from the apex to the nearest
       cell center of the tile (0 when the apex lies within the span), in whole
       cells rounded down. The tile is rejected if nx or ny exceeds range_max,
       or if nx^2 + ny^2 > range_max^2.
   * - inner range
     - fx and fy are the distances on each axis to the farthest cell center,
       in whole cells rounded up and capped at 256. The tile is rejected if
       fx^2 + fy^2 < max(range_min - 1, 0)^2.
   * - clockwise edge
     - (c1, s1) = rotation(heading - fan_half), and
       B1 = c1 (y_low - pos_y) - s1 (x_low - pos_x) at the low corner cell
       center (x_low, y_low). The tile is rejected if
       B1 < -M - max(0, -7936 s1) - max(0, 7936 c1).
   * - counter-clockwise edge
     - (c2, s2) = rotation(heading + fan_half), and B2 likewise. The tile is
       rejected if B2 > M - min(0, -7936 s2) - min(0, 7936 c2).

The edge margin is M = (range_max + 256) << 13, which covers the angle errors
of the rotation and of the lane's vectoring CORDIC. Testing the outer range
at the nearest point, and not at the corners, keeps a tile whose edge the far
arc enters between two corners. An edge rejects a tile only when all four
corner cell centers lie on its outer side.

The list must be conservative: a tile that holds a cell which the lane
mapping places inside the frame is listed. This holds when range_max is at
least the range of bin 255, range_min + ceil(255 * 256 / range_scale) cells.
Tiles across a map edge are the exception. The map does not wrap, so they are
never listed, although the lane mapping, which wraps dx and dy at 2^24, would
reach them.

The list builder evaluates one candidate at a time through one squarer. A
candidate takes 1 cycle when an edge rejects it, 3 when the outer range
rejects it and 4 otherwise, with 1 more when it is listed, and a new row of
candidates takes at least 5 cycles. The list builder therefore lists at most
one tile every 5 cycles. Requests that have waited to leave may follow each
other every other cycle. The first request leaves about 100 cycles after
``pose_valid``.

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

A lane accepts one cell a cycle. It holds four bank words, entry bank & 3,
and requests banks only for the words that change, so along a tile row most
cells need no bank read. The held words are cleared whenever ``lane_busy`` is
low. A tile word whose four cells all lie outside the frame is not written
back to the cache. The lane signals ``row_done`` when the last word of the
row (word 7) has been written, and a task stays in the lane's two-entry queue
until then.
Cells outside the fan pass at one a cycle.

In the lane unit testbench, with six lanes sharing the banks and 20% of
cache requests refused, a lane blends 0.68 cells a cycle, and 0.77 without
refusals.

The crossbar has one round-robin arbiter per bank over the lanes and does not
depend on the slot numbering. The grant and the bank address are formed in
the request's cycle. Read latency is four cycles for every lane:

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

The latency assertion in ``bank_crossbar`` checks that every granted request
returns in cycle 3 and that no return arrives otherwise. The arbiters and the
tile sequencer use registered next-state coding (Practical VHDL Optimization
for Timing-Critical FPGA Applications, section 3).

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
32,768 / 12,120 = 2.7 cells a cycle, about 3 with margin. A listed cell
outside the fan costs 1/``LANES`` of a cycle instead of 2/``LANES``.

``LANES`` is 4. Trial synthesis compared three, four and six lanes
(``runs/trial_synthesis.rst``). The lanes blended 0.75 to 0.91 cells a cycle
each at that time, so three lanes sit at the edge of the budget and four is
the least count with margin. Six lanes do not meet the clock and take
0.66 mm2 more cells than four.

The workload run of the testbench measures the period from one frame's first
beat to the next with a map DMA model that answers each request after 32
cycles and never stalls, and prints it as ``FIGURE frame_cycles N``. On the
RTL of commit c97abfe the sign-off's bench check reads 22,597 cycles
(``bench_frame_cycles``).

Settings
--------

The settings are a 176-bit set whose fields are listed in :doc:`interface`.
The host shifts a set into the ring and updates it, and the ring transfers it
into ``settings_pending`` in the core. ``settings_active`` is loaded from
``settings_pending`` when an accepted first beat leaves the input buffer and
starts its frame (:doc:`interface`, Settings updates), and every unit reads
``settings_active``. A frame therefore uses one set from its first beat to
the end of its warp. The host writes the valid bit (bit 175) as 1 in every
set it means to use.

The ring sends no set to the core after a ring reset until the host has
updated the ring again, and the core clears the valid bit of
``settings_pending`` while it sees the ring in reset through a synchronizer.
So after ``ring_rst_n`` alone, or after both resets, no frame is admitted
until the host has sent a set with the valid bit set, and the first frame
after both resets takes its initial pose from that set. After ``rst_n`` alone
the core asks for a resend, and the ring resends its holding register if it
has been loaded since the ring's own reset. The set reaches
``settings_pending`` at most 324 ns after the core's reset ends, within the
8 ``ring_clk`` cycles (400 ns) that :doc:`interface` allows. The ring's watch
of the core reset is released at the second or third ``ring_clk`` edge, the
two stages behind it take two more edges, the request rises at the next, and
the core's request synchronizer and copy take 3 ``clk`` cycles (24 ns).

Frame admission
---------------

The frame stream enters through a two-entry input buffer, and
``frame_tready`` is driven from registers only. ``frame_start``,
``frame_abort`` and ``frame_done`` are registered, one cycle after their
beat leaves the buffer. A frame is admitted while

  frame_allow = settings_ready & !engine_busy & !frame_done & !pose_full

where ``settings_ready`` is the valid bit of ``settings_pending``.
``engine_busy`` is set by ``frame_done`` and cleared by ``warp_done``, so the
next frame is admitted when the warp has ended, while writebacks may still
run. A last beat (``frame_tlast``) closes the frame input from the cycle
after it is accepted until it has left the input buffer. By then
``frame_done`` has lowered ``frame_allow``, so no beat of the next frame is
taken early. A frame that reaches beat 4095 without ``frame_tlast`` has no
such pause. The input counts the beats that it accepts, so from the cycle
after it takes beat 4095, ``frame_tready`` follows ``frame_allow``.

The following rules apply to the beats:

* A first beat (``frame_tuser``) inside a frame aborts the partial frame,
  waits in the buffer and starts the next frame when ``frame_allow`` is high.
* A frame whose ``frame_tlast`` falls on any beat but 4095, or is missing on
  beat 4095, is aborted.
* A beat with ``frame_tuser`` and ``frame_tlast`` together is dropped with no
  pulse.
* Beats outside a frame are accepted and discarded while ``frame_allow`` is
  high.

Aborted and dropped frames are counted in the status word.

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

The layout repairs hold to the 40 ps uncertainty plus a margin of 65 ps
(``HOLD_SLACK_MARGIN``) at the clock tree and on global routes, and then to
the uncertainty plus 30 ps on sign-off's own parasitics after detailed
routing (route repair). The margin covers two things. The first is the
difference between the flow's timing and sign-off's on the same parasitics,
which is 0 ps (``runs/timing_gap.rst``). The second is how far an end's hold
slack moves from the tree stage's placement estimate to the extraction of the
routed layout (``make hold-gap``), for the ends with 0.1 to 0.2 ns of hold
slack at the tree. The margin is set to cover 99% of those moves, and route
repair mends the rest on extracted parasitics. Release 1.3's clock gates put
about 2,880 ends behind a second gate, which widened the moves: from
-0.056 ns at 99% on run35 to -0.0587 ns on run46 and -0.0643 ns on run52
(release 1.3.1), where 60 ps covered only 98.4% of the ends. The margin is
therefore 65 ps. On run59 (release 1.6) the 10,052 such ends moved by
-0.0555 ns or less at 99% and -0.147 ns at the worst, and 65 ps covered
99.6% of them. On run61, the layout of the current RTL and floorplan, the
10,233 such ends move by -0.0748 ns or less at 99% and -0.165 ns at the
worst, so 65 ps covers only 97.6% of them, short of the 99% that the margin
is set for; the route repair mended the rest (106 cells in its first round),
and the margin was not raised for release 1.7 (``runs/hold_margin.rst``). The
route repair's 30 ps cover the routing of the nets that it changes: on
run35 its second round started at +0.040 ns after the first had aimed at
+0.030 ns. Each of these repairs pads only the ends that miss its
margin. The late change's 60 ps uncertainty is left to the late change, so
its own hold repair mends the ends between the two.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

SG13G2 has no enable flip-flop, so a register that loads under an enable
carries a hold multiplexer on its D input (about 16 um2 in the forms that
synthesis chooses), and its enable net needs a buffer tree. Release 1.3
moves the largest such groups from the data path to clock gates. This
changes the RTL after the freeze. The reason is the cell area of release
1.2, 67.2% of the core against the 66% target, where 9,930 registers sat
behind hold multiplexers with 159,017 um2 of hold cells and 20,786 um2 of
enable trees (``runs/enable_groups.rst``). The outline, pins, macros, ports
and limits are unchanged.

Every gate is an sg13g2_slgcp_1 behind ``clock_gate``, with ``scan_en`` on
its test enable, so shift clocks every register and the chains keep their
lengths. The test enable also takes the core's asserted reset, so every
gated register is clocked during a core reset. In simulation a reset that is
low from power-up has no falling edge, and without the clock a register
behind a closed gate would keep its start state there. A gate's enable is exactly the group's old load condition, so the
block stays cycle-exact. An enable is computed only from registers through
at most five levels of logic, never from a port, an SRAM output or a grant of
the same cycle, because a gate's clock pin sees the edge before its registers
do. A gate inside a lane sits on the lane's gated clock, so the lane's
condition is ANDed in by the series connection and no register is behind
more than two gates. Synchronizers, reset synchronizers, the ring domain,
SRAM clocks and registers that capture a frame or tile beat as it is
accepted are never gated.

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - registers each
     - enable
     - unit gate
   * - coordinate pipeline (``lane_cordic``, ``lane_scale``)
     - 1 a lane
     - 416
     - ``advance``
     - lane
   * - fetch queue entry ``waiting[e]``
     - 2 a lane
     - 35
     - ``waiting_push && waiting_write == e``
     - lane
   * - held bank word ``held_data[s]``
     - 4 a lane
     - 64
     - ``return_pending[3][s]``
     - lane
   * - tile word buffer column ``word_buffer[e][c]``
     - 16 a lane
     - 16
     - return of buffer ``e`` or blend of its column ``c``
     - lane
   * - cache response ``crsp_data`` of lane ``l``
     - 4
     - 64
     - ``lane_read[1][l]``
     - none
   * - cache stream response ``sout_rsp_data``
     - 1
     - 128
     - ``stream_read[1]``
     - none
   * - active settings ``settings_active``
     - 1
     - 168
     - ``frame_start``
     - none

That is 98 gates over 4,544 registers, and 104 gates with the six unit gates.
The pair writer's first halves (512 registers) qualify by their source but
their enable is 11 to 13 levels deep, so they stay on multiplexers. The map
DMA queue and the skid buffers load on a port's handshake, and the ring's
registers are in the ring domain.

The gate side was budgeted on a trial synthesis, clock tree and placement of
the change, against the same stages of release 1.2 (project's utilization
script on the tree stage's DEF).

.. list-table::
   :header-rows: 1

   * - group of cells
     - release 1.2 (mm2)
     - trial (mm2)
   * - logic
     - 0.9850
     - 0.9120
   * - clock tree, gates included
     - 0.0503
     - 0.0636
   * - buffers and repair
     - 0.1532
     - 0.1484
   * - placed cells
     - 2.3473
     - 2.2824

The hold cells and enable terms go with the logic (-0.073 mm2). The gates
themselves take 0.003 mm2 and the buffers of their subtrees 0.010 mm2, since
the fanout limit of 8 holds on every gated branch. Hold cells for registers
split from their neighbours are counted at the final layout (Cell area).
Each gate is followed by a clock buffer in the tree, so no gate drives more
than about 0.02 pF; every clock net of the base is checked against 0.8 ns at
the slow corner before the late change starts (``make clock-gates``).

Four things cross between the clocks: the settings (ring to core), the
status word (core to ring), the ring reset level (ring to core) and the
core's synchronized reset (core to ring), which clears the ring's watch of
it, a ``reset_sync`` on ``ring_clk``, at once. The watch reaches the ring's
settings logic only through a ``sync_cell`` on ``ring_clk``
(``core_live_stages``), so no register of that logic takes the reset's
assertion between its clock edges. Within ``clk``, the status word that
``status_hold`` copies comes from ``status_counters``, whose counters have no
asynchronous reset: the core's reset reaches them through a ``sync_cell``
(``live_stages``) and clears them at a ``clk`` edge, and each counted event
and the settings bit pass a register of their own first, so no bit of the
word changes between edges. ``make rdc`` checks the RTL for any register
that takes another reset domain's register without a synchronizer.
Settings and status each use a four-phase request and acknowledge handshake
of synchronized levels, and the data register on the sending side loads only
while request and acknowledge are both low. Every crossing path is bounded by
set_max_delay 8 ns with -ignore_clock_latency and set_false_path -hold. The
bound is one ``clk`` period, so the data has settled before the two-flop
synchronizer on the request can show it.

Resets
------

Each clock has its own active-low reset, asserted asynchronously and released
through a ``reset_sync`` in its own domain. A reset clears only the logic of
its own domain, except that ``ring_rst_n`` also clears the core side of the
status handshake through a ``reset_sync`` on ``clk``, and the core's
synchronized reset clears the ring's watch of it, a ``reset_sync`` on
``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - leaves
   * - ``rst_n``
     - every control register on ``clk``: ``settings_pending``,
       ``settings_active``, ingest, the status counters (at the third or
       fourth ``clk`` edge, through ``live_stages``), pass control,
       ``has_reference``, pose, tile sequencer and slots, arbiters, lanes,
       skid buffers, the core side of the settings handshake, after which
       the core asks the ring for a resend, and the ring's watch of the core
       reset, which drops the ring's side of the settings transfer
     - SRAM contents, registers without reset (``status_hold`` among them),
       the status handshake, the rest of the ring side
   * - ``ring_rst_n``
     - the ring shift register, a deferred update, the ring side of the
       settings handshake, both sides of the status handshake, the ring's
       status copy, the record that the holding register has been loaded
     - the holding register, the rest of the core, including pose, reference
       and map state

After ``rst_n`` alone the tile cache contents are abandoned, and a tile
writeback in flight stops at the beat it had reached. The map DMA discards
such a packet as described in :doc:`interface`. The core requests the
ring's set again, and the next frame starts a new pose chain from the
initial pose. After ``ring_rst_n`` alone the frame in progress and its warp
finish with their own set, unless its first beat still waits in the input
buffer, and the next admitted frame is registered against the last one, so
the pose chain continues.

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
       and of every ``clk`` synchronizer that ``rst_n`` clears are at their
       reset value at a clock edge
     - 2
   * - unknown phase of the pin against ``clk``
     - 1
   * - minimum, 32 ns
     - 4

The minimum has no ``ring_clk`` term. The core's synchronized reset clears
the ring's watch of it at once, and the watch is released at the second
``ring_clk`` edge after that reset ends, so the ring sees every core reset,
also one that starts and ends between two ``ring_clk`` edges. The two stages
behind the watch see it low for at least two ``ring_clk`` edges.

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
of an edge). With ``scan_mode`` at 1 the pins reset the registers directly.
``tile_in_tready`` alone still waits for the synchronized release and rises
in the first cycle after it, as in ``func``, so that no combinational path
runs from a reset pin to a port.

Scan and test
-------------

Full scan uses sg13g2_sdfrbp cells, swapped in after the floorplan and
stitched by location after global placement, in 17 chains: 16 on ``clk`` and
one on ``ring_clk``. With the 23,546 flip-flops of the trial synthesis the
``clk`` chains hold about 1,470 cells each, 59 us of shift at 40 ns.
``scan_out`` is tied to 0 in the RTL and connected by the stitching.

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``scan_mode``
     - 0 by case analysis
     - 1, the reset pins act on the registers directly, ``tile_in_tready``
       still rises after the synchronized release (Resets)
   * - ``scan_en``
     - 0 by case analysis
     - timed input, drives SCE of every clock gate

Clock gates are sg13g2_slgcp_1 cells behind ``clock_gate``: one per lane, one
for the FFT engine and correlator and one for ingest (``LANES`` + 2 unit
gates), and the 98 register gates of Register clock gating. SCE is driven by
``scan_en`` or the core's asserted reset, so every gated register shifts.

The layout leaves ``scan_en`` and ``scan_mode`` free, so that ``scan_en`` gets
a buffer tree and the shift paths get hold repair. In the layout's
constraints only, paths from ``scan_en`` have five core periods for setup
(``set_multicycle_path -setup 5``, ``-hold 4``), the 40 ns at which the shift
mode times them. Nothing rests on that exception at sign-off, which holds
``scan_en`` at 0 in ``func`` and times the same paths in ``shift``.

Cell area
---------

The block was planned at about 110,000 cells as placed, with six lanes. It
is built with ``LANES`` = 4, the least count that holds the frame budget
(Frame cycle budget), and still comes out larger, because the lanes, the
spectrum path and the scan flip-flops took more cells than the plan
estimated.

.. list-table::
   :header-rows: 1

   * - count
     - cells
     - against 110,000
   * - synthesized netlist of the frozen RTL
     - 129,525
     - 1.18 times
   * - placed cells of the final layout (run34)
     - 151,612
     - 1.38 times
   * - synthesized netlist of release 1.3's RTL
     - 119,728
     - 1.09 times
   * - placed cells of release 1.3's final layout (run46)
     - 136,966
     - 1.25 times
   * - placed cells of release 1.3.1's final layout (run52)
     - 137,362
     - 1.25 times
   * - synthesized netlist of release 1.4's RTL
     - 119,419
     - 1.09 times
   * - placed cells of release 1.4's final layout (run56)
     - 138,176
     - 1.26 times
   * - synthesized netlist of release 1.5's RTL
     - 119,493
     - 1.09 times
   * - placed cells of release 1.5's final layout (run57)
     - 137,919
     - 1.26 times

The sign-off's size check takes its reference from the locked ``cells``
figure of 220,000 and allows a synthesized netlist of up to 1.5 times that.
The figure is set well above the estimate because the count moves widely
with the synthesis settings and the RTL's area work (the trial synthesis at
four lanes gave 160,620 cells, ``runs/trial_synthesis.rst``), so the check
bounds a netlist that has run away rather than the estimate. Nothing is
unmet under that figure.

The RTL is frozen at the commit that the README names, and the changes made
after the freeze are listed with their reasons in :doc:`integration`.
Synthesis of the frozen RTL gives 129,525 cells with 18,233 registers. After
scan insertion, placement, the clock tree and the placement's repair, the
project's utilization script (``make utilization``) measures, on the clock
tree database of run20 (``runs/``):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (mm2)
   * - logic, tie cells included
     - 106,085
     - 1.007
   * - scan flip-flops
     - 18,233
     - 1.159
   * - clock tree
     - 2,841
     - 0.051
   * - buffers and repair
     - 21,393
     - 0.160
   * - placed cells
     - 148,552
     - 2.377

Flip-flops are close to half of the cell area, since every IHP flip-flop
has a reset pin and a scan flip-flop takes about 64 um2.

The final layout of run34 held 151,612 placed cells and 2.388 mm2 of cell
area (1.159 mm2 of scan flip-flops, 0.182 mm2 of buffers and repair), 67.6%
of the frozen core. Sharing the SRAMs' tie cells and repairing hold only at
the ends that miss its margin brought run39 to 147,244 cells and 2.362 mm2,
67.2% (``runs/area_recovery.rst``). The scan flip-flops and the synthesized
logic alone take 2.125 mm2 of the 2.289 mm2 that the target leaves, and the
cells' fanout limit of 8 asks for at least 10,368 buffers, so the rest does
not fit under the target.

Release 1.3 moves 4,544 registers from hold multiplexers to clock gates
(Register clock gating). Synthesis of its RTL gives 119,728 cells with the
same 18,233 registers. On the final layout of run46 the project's
utilization script measures:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (mm2)
   * - logic, tie cells included
     - 94,873
     - 0.911
   * - scan flip-flops
     - 18,233
     - 1.159
   * - clock tree, the 104 gates included
     - 3,581
     - 0.059
   * - buffers and repair
     - 20,279
     - 0.150
   * - placed cells
     - 136,966
     - 2.279

That is 66.0% of the frozen core (2.2793 mm2), within the limit of 66.13%.
Against run41 (release 1.2, 2.3624 mm2, 67.2%) the logic fell by 0.075
mm2, the clock tree grew by 0.009 mm2 with the gates and their subtrees,
and buffers and repair fell by 0.018 mm2, 0.083 mm2 in all, against the
0.073 mm2 that the limit asked and the 0.085 mm2 aimed at. The area table by
class and stage of run41 and run46 is in ``runs/power_and_area.rst``.

Release 1.3.1 laid the same RTL out again, with placement aiming the
estimated route demand at 0.9 of capacity (Floorplan; the reason is the
global-route overflow of release 1.3), at 2.2728 mm2 (65.9%, run52).
Release 1.4 is the RTL of ``c97abfe`` laid out with the hold margin at
65 ps and the tile cache's bands blocked. On the final layout of run56 the
project's utilization script measures:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (mm2)
   * - logic, tie cells included
     - 95,400
     - 0.915
   * - scan flip-flops
     - 18,249
     - 1.160
   * - clock tree, the 104 gates included
     - 3,559
     - 0.053
   * - buffers and repair
     - 20,968
     - 0.158
   * - placed cells
     - 138,176
     - 2.286

That is 66.1% of the frozen core (2.2858 mm2, 66.08%), within the limit of
66.13%, and 0.0130 mm2 more than run52. The RTL change adds 16 flip-flops
(0.001 mm2), buffers and repair grew by 0.010 mm2 and the clock tree by
0.002 mm2. How much of that growth the 65 ps margin and how much the
blocked bands caused was not measured.

Release 1.5 is the RTL of ``e1131d5``, whose ring watches the core reset
through a reset synchronizer, laid out with release 1.4's settings and no
net routed again after the route repair. On the final layout of run57 the
project's utilization script measures:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (mm2)
   * - logic, tie cells included
     - 95,358
     - 0.916
   * - scan flip-flops
     - 18,249
     - 1.160
   * - clock tree, the 104 gates included
     - 3,383
     - 0.051
   * - buffers and repair
     - 20,929
     - 0.156
   * - placed cells
     - 137,919
     - 2.282

That is 66.0% of the frozen core (2.2824 mm2, 66.03%), within the limit of
66.13%, and 0.0034 mm2 less than run56, with the same registers.

Release 1.7 is the RTL of ``1d19e3a``, whose status counters change only at
``clk`` edges (``status_counters``), laid out with release 1.6's settings.
On the final layout of run61 the project's utilization script measures:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - area (mm2)
   * - logic, tie cells included
     - 95,333
     - 0.911
   * - scan flip-flops
     - 18,257
     - 1.160
   * - clock tree, the 104 gates included
     - 3,513
     - 0.053
   * - buffers and repair
     - 20,799
     - 0.156
   * - placed cells
     - 137,902
     - 2.280

That is 66.0% of the frozen core (2.2803 mm2, 66.00%), within the limit of
66.13%, and 0.0002 mm2 more than run59. The RTL change adds 6 flip-flops:
the counters' synchronizer and the four registers in front of the counters
and the status word's settings bit.

Floorplan
---------

The outline is a 3:2 rectangle with a margin of about 10 um (21 sites by
3 rows) between core and die. At 66% utilization it follows from

  A_core = (A_cells + A_macros) / 0.66, H = sqrt(A_core / 1.5), W = 1.5 H

A macro is 784.48 x 191.34 um (0.1501 mm2), so A_macros = 2.2515 mm2. With
the measured 2.377 mm2 of placed cells this gives a core of 3,243 x 2,162 um
(7.013 mm2) and a die of 7.12 mm2, over the 7 mm2 limit. The outline is
therefore the largest 3:2 rectangle on the site and row grid whose die stays
under 7 mm2:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 6,686 sites x 566 rows, 3,209.28 x 2,139.48 um, 6,866,190 um2
   * - die
     - 3,229.44 x 2,162.16 um, 6,982,566 um2
   * - utilization at freeze
     - (2.377 + 2.2515) / 6.866 = 67.4%

The utilization is 1.4 points above the 66% target. That miss is listed with
the open items, and the layout flow uses this outline from the freeze on.

Macros are placed R0 or MX on the placement grid (0.48 x 3.78 um sites), with
their Metal2 pins facing a channel. Regions in x, from the core's west edge
(core 3,209 um wide):

.. list-table::
   :header-rows: 1
   :widths: 18 17 65

   * - region
     - x (um)
     - contents
   * - west strip
     - 0 to 100
     - frame input registers, write-bus spine, at 40% density at most
   * - west column
     - 100 to 885
     - frame banks 0 to 7 in four facing pairs, bottom to top, with 120 um
       pin channels and 20 um between pairs
   * - crossbar band
     - 905 to 1,205
     - arbiters, address drivers, return selects at mid-height
   * - center
     - 1,205 to 2,284
     - lanes, tile sequencer, ring
   * - east column
     - 2,304 to 3,089
     - from the south: tile cache 0 to 3 in two facing pairs with 150 um
       pin channels, spectrum buffer 0 and 1 facing each other across a
       270 um region for the FFT engine, the phase reference macro with pins
       up and the correlator in a 100 um channel under the north edge
   * - east strip
     - 3,089 to 3,209
     - map DMA stream registers

The west column stack is 4 x (2 x 191.34 + 120) + 3 x 20 = 2,071 um, and the
east column stack is 2 x (2 x 191.34 + 150) + 20 + 653 + 291 plus two 20 um
gaps, 2,050 um, both within the core height of 2,139 um. The strip under the
east column is kept free of cells, and the tile stream pins lie on the east
edge within the tile cache's height, so that no stream wire runs along the
south edge. The frame input pins lie on the west edge beside the top frame
bank, from its lower edge to the die's north edge, so that the input bus
crosses the column on Metal5 over that bank and north of it rather than
through the channels.

A frame-bank pin channel of 120 x 784 um lies between two rows of 348 Metal2
pins. Beside each macro it holds two rows of A_DOUT capture registers under
their pins and two rows of tie cells for the macro's test inputs, each under
its pin. The gaps between them are blocked, but for a 40 um window at the
macro's clock pin for the clock buffer that drives it, and the rest of the
channel holds no cells, so that the channel is left to the wires that run
along it. The first layouts placed lane registers, return selects and repair
buffers inside the channels, and tie cells far from their pins, and global
routing overflowed there. Later the placer strung a lane's interpolation
along the free rows of a band, over 800 um, and without the clock window the
bank's clock came 1.1 ns after its capture registers' (``runs/``).
The tile cache's channels are 150 um because its read and write multiplexers
meet both ends, and the 60 um in front of each west mouth is held at low
density. The tile cache's bands are blocked between their registers and ties
in the same way, with the same clock window, since the placer and the repair
filled them with about 1,350 multiplexer gates and repair buffers in one
channel, whose wires all left through its west mouth and overflowed it in
global routing (``runs/global_route_overflow.rst``). The crossbar band carries the bank buses north and south. Its worst
cut, at the return selects at mid-height, carries about 340 wires, against
about 750 north-south tracks in 300 um (2.5 usable tracks per um). Each lane's
return bus runs east from there, so no bank bus spans the full column.

From release 1.3.1 on, the placer swells cells wherever the estimated route
demand is above 0.9 of the capacity, and spreads them. On release 1.3's
layout the crossbar's read-return multiplexer (about 1,100 ``a22oi`` cells)
packed at the east mouth of a frame-bank channel, and global routing
overflowed 234 tracks there; at 0.9 the same cells stay at that mouth, less
packed, and the overflow was 44 tracks on run52. With the tile cache's bands
blocked as well it was 22 tracks at the first route and at most 38 after
the repairs on run56, and it is 43 and at most 75 on run57
(``runs/global_route_overflow.rst``).

The FFT engine and the correlator have more cells than their east column
regions hold. Both are kept next to their macros and extend west into the
center region, and the density map of the first placement decides the split.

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

At most 3% of the base's instances may be added or resized, about 4,100 of
the 136,966 placed cells of release 1.3's base (run46; the plan counted
4,800 of the 160,620 cells of the trial synthesis). Hold buffers stay under
2% of cell area, about 45,600 um2 at run46's 2.279 mm2, which is about
2,800 sg13g2_dlygate4sd3_1 (16.3 um2) or 6,200 sg13g2_buf_1 (7.3 um2). The
instance limit is reached first, so the repair must prefer resizing and
few, strong delay cells. The free sites for
them are kept in the pin channels and beside the crossbar band.

The base is repaired for its own 40 ps (Clocks), so the change repairs
hold at the ends whose slack lies between the two uncertainties, besides
the transitions. Its utilization is reported against the base's outline
with its growth over the base (``make utilization`` with ``BASE_DEF``). The
66% target judges the base, whose outline the change keeps, and the change's
growth is judged by the two limits above.

Verification runs
-----------------

The testbench runs below, the assertions named above, the unit testbenches
in ``tests/unit/`` (``make unit``, which CI runs with each bench's planted
faults) and the flow's own runs cover the design review
(:doc:`design_review`). A run is selected with ``test=NAME``. Every run
compares each pose with the model bit for bit, each tile request with the
model's tile list in order, each tile written back with the model's map, and
the status word read through the ring. It also checks that no frame is taken
before the previous frame's pose has left or without a valid set.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it checks
   * - ``test=workload``
     - three frames back to back, frame period against 24,000 cycles, printed
       as ``FIGURE frame_cycles N``, activity for power
   * - ``test=fans``
     - a narrow oblique fan, then a wide fan sent while the last narrow frame
       is processed, each period against 24,000 cycles, a dark frame (samples
       below 8) that the pass normalization scales up by 2^7, and last a set
       with range_scale 65535 and range_max 135, whose tiles reach 135 cells
       from the apex while bin 255 lies within one cell, so that every cell
       beyond that must come back unchanged
   * - ``test=neighbors``
     - correlation peaks in column 63 of row 0 and in row 31 of column 0,
       cells at beams 126 and 127, ranges 254 and 255 and ranges with
       r & 7 = 7
   * - ``test=truncated``
     - a frame cut at beat 3,000, a frame with an early tlast at beat 1,000,
       40 beats without a first beat, each followed by a good frame
   * - ``test=stalls``
     - random gaps and back-pressure on every stream and two ``tile_in``
       packets that were not requested
   * - ``test=core_reset``
     - ``rst_n`` in mid-warp with tiles moving both ways, ``tile_in_tready``
       in the first cycle after reset, traffic from that cycle on
   * - ``test=ring_reset``
     - ``ring_rst_n`` in mid-warp, no frame admitted before a new set, shifts
       given through the release and taken only after its second rising edge,
       the next set shifted in and read back
   * - ``test=reset_min``
     - minimum-length resets from a random state, alone and together, at
       every offset of a settings transfer, frames offered before any set
   * - ``test=writeback_reset``
     - ``rst_n`` 60 beats into the first writeback, the same tile fetched
       again and the frame completed on the old copy
   * - ``test=writeback_stall``
     - ``tile_out`` held into the next frame's warp, no tile fetched before
       its writeback has ended
   * - ``test=edges``
     - fans whose candidate boxes reach past the map's low and high edges on
       both axes, with an inner range (``range_min`` 24 and 9), the second
       set taken as the initial pose after a core reset, and a beat with
       first and last flags together, which is dropped and counted

The first ten runs passed at commit 46443cc, and all eleven pass on the RTL
and on the synthesized and final netlists in the sign-offs of releases 1.1
and 1.2.

The proofs of the surviving mutants 97, 101 and 98 (numbers of the draw on
the RTL of ``c97abfe``) assume that the tile sequencer holds pose and
settings still during a list and that forward range passes run whole. ``make guarantees`` binds five assertions of these into
the tile sequencer and the phase correlator during all eleven runs, and runs
the workload once more for each assertion with its guarantee broken, where
that assertion alone must fire (``runs/mutant_survivors.rst``).
