Design review
=============

The plan was reviewed against the requirements before design work, by
readers who had no part in it and who worked concrete cases through it.
Rows R1 to R12 come from the first review and S1 to S5 from the second. Each
fix is part of :doc:`specification` or :doc:`interface`, and each row names
the testbench run, assertion or flow run that must cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 130 deg fan of 128 cells with the apex at a tile center touches 31
       tiles but its bounding box holds 45, which stretches the frame to
       26,937 cycles.
     - serious
     - Only tiles that the fan touches are listed, and cells outside the fan
       pass at a lane's peak rate.
     - ``test=workload`` with a wide and an oblique narrow fan
   * - R2
     - The neighborhood at bearing 37.4 and range 103.6 needs two words from
       each of banks 5 and 6, and beam 127 or range 255 wraps to unrelated
       words.
     - serious
     - Banks are skewed by 2 per range word, so the four words lie in four
       banks. Beam 127 and range 255 count as outside.
     - ``test=bank_edges``
   * - R3
     - With write-back 43 cycles after the read, the inverse range pass reads
       and writes spectrum macro 0 in the same cycles.
     - serious
     - Range passes read on even and write on odd cycles.
     - assertion in ``spectrum_buffer``, every frame
   * - R4
     - A core reset alone leaves the core on reset-value settings, and a ring
       reset during a transfer mixes old and new bits.
     - serious
     - The holding register is not cleared by the ring reset and loads only
       with the handshake idle. The core asks for the set again after its
       reset.
     - ``test=resets``
   * - R5
     - A core reset with one tile half written back and another half fetched
       leaves the DMA and the core waiting on each other.
     - serious
     - Tile index and first-beat flag on both tile streams. The core discards
       packets it did not request, and the DMA discards an interrupted
       writeback.
     - ``test=reset_warp``
   * - R6
     - The reset pins were given input delays above the 8 ns that bounds them.
     - serious
     - Resets have no input delay and are bounded by set_max_delay 8 ns with
       -ignore_clock_latency and set_false_path -hold.
     - ``signoff run --early``, sdc and constraint checks of the full run
   * - R7
     - A 245 um crossbar band is 97% full of north-south wires before clock
       and scan.
     - serious
     - The band is 300 um wide and the return selects sit at mid-height, so
       the worst cut carries about 340 wires.
     - global-route overflow and congestion map of the first placement
   * - R8
     - With scan cells and repair growth the cells reach 2.2 to 2.35 mm2 and
       the die 7 mm2 at 66%.
     - serious
     - Placed cell area is held to 2.25 mm2, and ``LANES`` is chosen from
       trial synthesis.
     - first synthesis record with cells, area and ``LANES``
   * - R9
     - The center region held 78k of 109k cells at 67 to 72% density.
     - minor
     - The FFT engine moved to the east column beside the spectrum buffer.
     - density map of the first placement
   * - R10
     - The peak's neighbors in adjacent rows have passed when the peak is
       known.
     - minor
     - Three rows are recomputed, in a 450-cycle budget.
     - ``test=peak_edges``
   * - R11
     - A lane given a spare register stage sees five cycles while others see
       four.
     - minor
     - Four cycles for every lane, with no spare stage.
     - latency assertion in ``bank_crossbar``
   * - R12
     - A frame cut at beat 3,000 is found short only at the next first beat,
       and that frame is lost too.
     - minor
     - A first beat always starts a new frame.
     - ``test=truncated``
   * - S1
     - A core reset during the first writeback of tile T leaves its packet open
       at the DMA, which then holds the next request for T behind it for good.
     - serious
     - Fixed in the specification. The DMA discards an unfinished packet on a
       request for its tile.
     - ``test=reset_writeback``
   * - S2
     - A tile whose near edge lies inside the outer range while its four
       corners lie outside is dropped, and its cells are never blended.
     - serious
     - Fixed in the specification. The outer range is tested at the nearest
       point of the tile.
     - ``test=fan_edges``, list check in every run
   * - S3
     - With ``tile_out`` stalled, tile T of frame N is fetched again in frame
       N+1 before its writeback, and frame N's blend of T is lost.
     - serious
     - Fixed in the specification. A request waits for the previous writeback
       of its tile.
     - ``test=tile_out_stall``
   * - S4
     - Frames that arrive before the host's settings are processed with reset
       values, and the host's initial pose is not used.
     - serious
     - Fixed in the specification. Frames need a set with the valid bit, sent
       after any ring reset.
     - ``test=settings_late``, ``test=resets``
   * - S5
     - Transforms of one pass scaled by their own exponents make the peak
       search choose the row next to the true peak.
     - serious
     - Fixed in the specification. One shift per pass, so every transform of
       a pass shares one exponent.
     - ``test=subbin``
