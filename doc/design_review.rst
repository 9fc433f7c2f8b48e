Design review
=============

The plan was reviewed against the requirements before design work, with
a concrete failing case for each finding. Rows R1 to R12 come from the first review and S1 to S5 from the second. Rows
F1 to F3 were found while the units were built and integrated. Each fix is
part of :doc:`specification` or :doc:`interface` and of the RTL, and each row
names the testbench run, assertion, unit testbench or flow run that covers
it. Testbench runs are selected with ``test=NAME``, and the unit testbenches
are in ``tests/unit/``. All ten testbench runs pass at commit 46443cc.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 7 28 22

   * - id
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - R1
     - A 130 deg fan of 128 cells with the apex at a tile center touches 31
       tiles but its bounding box holds 45, which stretches the frame to
       26,937 cycles.
     - serious
     - fixed
     - Only tiles that the fan touches are listed, by an exact integer test,
       and cells outside the fan pass at one a cycle in a lane.
     - ``test=workload`` and ``test=fans``, each frame period against 24,000
       cycles. ``run_tile.sh`` compares the tile list with the model.
   * - R2
     - The neighborhood at bearing 37.4 and range 103.6 needs two words from
       each of banks 5 and 6, and beam 127 or range 255 wraps to unrelated
       words.
     - serious
     - fixed
     - Banks are skewed by 2 per range word, so the four words lie in four
       banks, each requested on slot bank & 3. Beam 127 and range 255 count
       as outside.
     - ``test=neighbors`` (beams 126 and 127, ranges 254 and 255,
       r & 7 = 7), ``test=fans`` (ranges far past 255), ``run_lane.sh``
   * - R3
     - With write-back 43 cycles after the read, the inverse range pass reads
       and writes spectrum macro 0 in the same cycles.
     - serious
     - fixed
     - Range passes read on even cycles and write pairs of positions p and
       p + 16 on odd cycles.
     - ``one_request_per_macro`` in ``spectrum_buffer`` in every run,
       ``run_fft.sh``
   * - R4
     - A core reset alone leaves the core on reset-value settings, and a ring
       reset during a transfer mixes old and new bits.
     - serious
     - fixed
     - The holding register is not cleared by the ring reset and loads only
       with the handshake idle. The core asks for a resend after its reset.
     - ``test=reset_min``, ``test=core_reset``, ``test=ring_reset``, ring
       testbench in ``run_tile.sh``
   * - R5
     - A core reset with one tile half written back and another half fetched
       leaves the DMA and the core waiting on each other.
     - serious
     - fixed
     - Tile index and first-beat flag on both tile streams. The core discards
       packets it did not request, and the DMA discards an interrupted
       writeback.
     - ``test=core_reset``, ``test=writeback_reset``, ``test=stalls``
       (packets not requested)
   * - R6
     - The reset pins were given input delays above the 8 ns that bounds them.
     - serious
     - fixed
     - Resets have no input delay and are bounded by set_max_delay 8 ns with
       -ignore_clock_latency and set_false_path -hold.
     - ``signoff run --early``, sdc and constraint checks of the full run
   * - R7
     - A 245 um crossbar band is 97% full of north-south wires before clock
       and scan.
     - serious
     - fixed
     - The band is 300 um wide and the return selects sit at mid-height, so
       the worst cut carries about 340 wires.
     - global-route overflow and congestion map of the first placement
   * - R8
     - With scan cells and repair growth the cells reach 2.2 to 2.35 mm2 and
       the die 7 mm2 at 66%.
     - serious
     - open
     - ``LANES`` is 4, chosen from trial synthesis. The area limit is not met,
       see F1.
     - ``runs/trial_synthesis.rst``
   * - R9
     - The center region held 78k of 109k cells at 67 to 72% density.
     - minor
     - fixed
     - The FFT engine moved to the east column beside the spectrum buffer.
     - density map of the first placement
   * - R10
     - The peak's neighbors in adjacent rows have passed when the peak is
       known.
     - minor
     - fixed
     - Three rows are recomputed. ``nb_req`` to ``pose_valid`` takes 256 to
       296 cycles against a budget of 450.
     - ``test=neighbors`` (peaks in rows 0 and 31), ``run_corr.sh``
   * - R11
     - A lane given a spare register stage sees five cycles while others see
       four.
     - minor
     - fixed
     - Four cycles for every lane, with no spare stage.
     - latency assertion in ``bank_crossbar`` in every run
   * - R12
     - A frame cut at beat 3,000 is found short only at the next first beat,
       and that frame is lost too.
     - minor
     - fixed
     - A first beat always starts a new frame.
     - ``test=truncated``
   * - S1
     - A core reset during the first writeback of tile T leaves its packet open
       at the DMA, which then holds the next request for T behind it for good.
     - serious
     - fixed
     - The DMA discards an unfinished ``tile_out`` packet on a request for its
       tile.
     - ``test=writeback_reset``
   * - S2
     - A tile whose near edge lies inside the outer range while its four
       corners lie outside is dropped, and its cells are never blended.
     - serious
     - fixed
     - The outer range is tested at the nearest cell center of the tile.
     - ``run_tile.sh`` with the apex at cell (16, 29), tile requests against
       the model in every run
   * - S3
     - With ``tile_out`` stalled, tile T of frame N is fetched again in frame
       N+1 before its writeback, and frame N's blend of T is lost.
     - serious
     - fixed
     - A request waits for the previous writeback of its tile.
     - ``test=writeback_stall``, the DMA model's order check in every run
   * - S4
     - Frames that arrive before the host's settings are processed with reset
       values, and the host's initial pose is not used.
     - serious
     - fixed
     - Frames need a set with the valid bit, sent after any ring reset.
     - ``test=reset_min``, ``test=ring_reset``
   * - S5
     - Transforms of one pass scaled by their own exponents make the peak
       search choose the row next to the true peak.
     - serious
     - fixed
     - One shift per pass, so every transform of a pass shares one exponent.
     - ``test=neighbors``, ``test=fans`` (a dark frame), poses against the
       model in every run, ``run_fft.sh``
   * - F1
     - Every unit synthesized to 1.5 to 2.6 times the plan's estimate. At four
       lanes the cells take 2.47 mm2, and with scan and clock-tree growth the
       die exceeds 7 mm2.
     - serious
     - open
     - The die-area target is open. The outline is derived from the measured
       area.
     - ``runs/trial_synthesis.rst``
   * - F2
     - The frame input accepted the next frame's first beat in the two cycles
       before ``frame_done``.
     - serious
     - fixed
     - A last beat closes the frame input until it has left the input buffer.
     - frame checks of every testbench run
   * - F3
     - ``tile_in_tready`` was high during reset.
     - serious
     - fixed
     - The ready of the ``tile_in`` buffer is gated by the core reset.
     - ``test=core_reset``

Register clock gating
---------------------

The clock gating of release 1.3 (:doc:`specification`, Register clock
gating) was reviewed against the requirements and the changed specification
in a review that was given only those two documents and had no part in the
change. Rows G1 to G5 were found while the change was planned, rows C1 to
C10 come from that review, and rows R1 to R3 from the sign-off runs of the
new layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 7 28 22

   * - id
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - G1
     - sg13g2_slgcp_1 has one size and the late change freezes the tree. A
       gate that drives about 40 clock pins (0.18 pF) directly is over 0.8 ns
       at the slow corner.
     - serious
     - fixed
     - The tree puts a buffer right after every gate (each gate drives one
       buffer of 0.01 to 0.02 pF). ``make clock-gates`` fails where a gate
       drives a register, or a clock pin of the base exceeds 0.8 ns at the
       slow corner, and runs on the routed base before the late change.
     - ``make clock-gates`` in ``make eco`` and ``make signoff``; the run
       record of release 1.3
   * - G2
     - The area cut of 0.073 mm2 had no margin, and the gate side's costs
       were left out.
     - serious
     - fixed
     - Gates, enable terms, subtree buffers and hold cells are measured on a
       trial and on the final layout, by class and stage.
     - ``make area-table``, ``make utilization``, ``runs/clock_gating.rst``
   * - G3
     - The frame budget of 24,000 cycles at four lanes rests on the measured
       22,597. A gate that loads one cycle late or early moves it.
     - serious
     - fixed
     - Every enable is the group's old load condition, and the change is
       proved equal to release 1.2's RTL with the gates modelled as
       enables.
     - the bench's frame period in sign-off's bench check (22,597 cycles,
       the same as release 1.2)
   * - G4
     - An enable from a port, an SRAM output or a grant of the same cycle
       reaches the gate after its clock pin, which sees the edge before the
       registers do.
     - serious
     - fixed
     - Enables come only from registers within five levels. The pair
       writer's first halves (11 to 13 levels) stay on multiplexers.
     - ``runs/enable_groups.rst`` (sources and depths); ``make
       clock-gates`` (worst slack at the new gates' enable pins); sign-off
       setup
   * - G5
     - Clock power falls only while the unit gate is open and the enable is
       low, so counting every gated register overstates the saving.
     - moderate
     - fixed
     - The saving is estimated from each gate's measured activity, less
       the gates' own clock pins: 11.9 mW. Sign-off measured 9.6 mW less
       in the gated groups and 10.2 mW less clock and sequential power
       over the block (136.9 to 125.3 mW in all, run41 to run46).
     - ``make gate-power``, ``runs/power_and_area.rst``
   * - C1
     - A gate that drives 16 registers directly reaches about 0.25 ns at
       the typical corner, over sign-off's clock-pin slew of 150 ps.
     - serious
     - fixed
     - As G1, a buffer follows every gate.
     - sign-off clocks check at the typical corner; ``make clock-gates``
   * - C2
     - The gate check read the tree stage's estimates, at the slow corner
       only, and could skip a gate output that was not marked as a clock.
     - serious
     - fixed
     - The check fails when a gate's output is no clock net, and runs on
       the routed base with its extracted parasitics.
     - ``make clock-gates`` before ``make eco``
   * - C3
     - About 2,880 ends capture behind an extra gate, with short paths from
       their neighbours, and the late change freezes the tree.
     - moderate
     - fixed
     - Hold is repaired at every stage with the 60 ps margin, measured again
       on the new layout, and the late change's hold cells are counted.
     - ``make hold-gap``; sign-off hold in both revisions
   * - C4
     - The late change's budgets in the specification were those of an
       older base.
     - moderate
     - fixed
     - Both budgets are taken from run46's base (specification, Late
       change).
     - the late change's record
   * - C5
     - Nothing proved release 1.3 equal to release 1.2.
     - serious
     - fixed
     - A sequential proof of the two RTLs with every gate as a load enable,
       in Yosys and ABC, since the equivalence checker rejected the inputs
       or reported a false difference (``tools/README.rst``). It passes on
       18,729 register bits, and its negative run, a gate opened a cycle
       early, fails as it must.
     - ``make equiv-rtl``, ``make equiv-rtl-negative``
   * - C6
     - The change edits the RTL after the freeze.
     - moderate
     - fixed
     - The specification and the README give the reason, and both
       revisions are rebuilt and signed off again (run46).
     - the release 1.3 sign-off runs
   * - C7
     - The Cell area section still gave release 1.2's figures.
     - minor
     - fixed
     - Updated with run46's base.
     - :doc:`specification`, Cell area
   * - C8
     - No testbench run aims at the gates: a blend and a word return to one
       buffer column in one cycle, inner gates while the lane gate is
       closed, a short reset with the inner gates closed.
     - moderate
     - accepted, a listed weakness
     - The testbench is locked, so no run was added. The cases are reached
       only as far as the eleven runs reach them. The proof of C5 shows the
       gated RTL equal to release 1.2's in every cycle with the gates as
       load enables; the gate cell itself is simulated only in the
       sign-off's gate-level runs of the same eleven tests.
     - coverage and mutant checks of sign-off, ``make equiv-rtl``
   * - C9
     - Scan shift between registers behind different numbers of gates has
       no logic between them.
     - moderate
     - fixed
     - Shift-mode hold is repaired in the layout (``scan_en`` left free) and
       signed off at the fast corner.
     - sign-off hold in ``shift``; ``make scan-sim``
   * - C10
     - The pipeline gate stops its clock in only 13.8% of cycles, and the
       settings load three times a run.
     - minor
     - fixed
     - These groups are gated for area, and the specification says so.
     - ``runs/enable_groups.rst``
   * - R1
     - Three lane arrays whose entries load on gates of their own were
       unpacked arrays; the sign-off's rtl check read them as a memory
       with write ports on several clocks and stopped (run45).
     - serious
     - fixed
     - The arrays are packed with ascending ranges, so that their bits
       keep the order of the unpacked arrays; ``make equiv-rtl`` proves the
       changed RTL equal to release 1.2's.
     - sign-off rtl check (run46: every register's clock and reset, 246
       outputs)
   * - R2
     - The late change on the new base left a locked weak base driver on a
       wire that the router took round an SRAM (0.97 ns against 0.8 ns),
       and did not converge.
     - serious
     - fixed
     - A net still over the limit after repair gets an sg13g2_buf_8 at its
       driver.
     - the late change's rounds in ``make eco``; sign-off of
       ``pollino_mos_eco``
   * - R3
     - The testbench run ``reset_min``, which starts from random register
       values, wrote wrong map tiles for 21 of 40 start states in
       simulation. When the core's reset synchronizer starts at 0, the reset
       has no falling edge, and registers behind a closed gate kept their
       start state, which silicon clears by level.
     - serious
     - fixed
     - Every gate is open while the core's reset is asserted, so the
       registers behind it take their reset value at a clock edge too.
     - ``test=reset_min`` with 60 start states; sign-off mutant check, which
       runs the testbench on the RTL as Yosys reads it

Port faults
-----------

Three faults were found at the ports of release 1.3.1, one at those of
release 1.4, one at those of release 1.5 and one at those of release 1.6,
each on input that the interface allows. P1 to P3 were mended in the RTL of
commits ``7d87a85`` and ``c97abfe``, and each of their tests fails on release
1.3.1's RTL and passes on the mended one. P4 was mended in release 1.5, P5 in
release 1.6 and P6 in release 1.7, and each test fails on the RTL of the
release before and passes on the mended one (``runs/unit_testbenches.rst``,
``runs/reset_domain_crossings.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 7 28 22

   * - id
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - P1
     - A ring update deferred by a core reset loaded the holding register
       when the reset ended, with the shift register as it stood by then:
       the end of one set and the start of the next, which the host never
       sent, reached ``settings_pending``.
     - serious
     - fixed
     - The ring watches the core's reset through a synchronizer of its own
       and drops the transfer while it sees it, so an update then loads at
       once and the core asks for the set after its reset.
     - ring unit testbench, ``deferred_update`` (``make unit``)
   * - P2
     - After a frame that ended at beat 4095 without tlast, ``frame_tready``
       stayed 1 until the next tlast, also while the core did not admit
       frames.
     - moderate
     - fixed
     - The input counts the beats that it accepts and closes after beat
       4095 as after a tlast.
     - frame admission unit testbench, ``tready_after_ring_reset``,
       ``tready_after_invalid_set`` and ``tready_after_pose_full``
       (``make unit``)
   * - P3
     - A core reset cleared ``status_hold`` while the ring could be
       capturing it, and the core reloaded it while the ring's side of the
       handshake was still busy.
     - serious
     - fixed
     - The core's side of the status handshake is reset with the ring's, by
       ``ring_rst_n``, and ``status_hold`` has no reset, so a core reset
       alone leaves the handshake and the word as they are.
     - ring unit testbench, ``status_capture`` (``make unit``); sign-off
       crossings, reset entries limited to the reset synchronizers
   * - P4
     - Core resets of the minimum length, one in each ``ring_clk`` cycle,
       each starting and ending between two ``ring_clk`` edges, were not
       seen by the ring's watch of the core reset, which sampled it on
       ``ring_clk``. Each still restarted the settings transfer in the core,
       so an update during them was deferred past the host's 8 idle cycles
       and loaded a mix of two sets.
     - serious
     - fixed
     - The watch is a reset synchronizer on ``ring_clk`` that the core's
       synchronized reset clears at once, so the ring sees every core
       reset.
     - ring unit testbench, ``core_reset_burst`` (``make unit``); sign-off
       crossings, the watch's reset entry
   * - P5
     - A second core reset asserted in the tail of a settings transfer,
       shortly before a ``ring_clk`` edge, reached the enables of the
       holding register and of the ring's handshake registers at different
       times through the watch. A deferred update was lost, or the core took
       a set that mixed two sets (59 of 201 phases, 1.05 to 3.95 ns before
       the edge, in the ring placed alone at the slow corner).
     - serious
     - fixed
     - The watch reaches the ring's settings logic only through two
       ``ring_clk`` stages (``core_live_stages``), which the ring reset
       clears.
     - gate-level simulation of the ring at the slow corner
       (``make ring-gate``); ring unit testbench, ``core_reset_burst``
   * - P6
     - A core reset asserted shortly before the ``clk`` edge at which
       ``status_hold`` copies the status word. The frame, drop and writeback
       counters and the pending set's valid bit, which the reset clears
       between edges, reached ``status_hold`` at different times, so the
       copy could hold old bits of some counters and cleared bits of others.
       Found by reading the RTL; no timing simulation of it was run.
     - minor
     - fixed
     - The counters move to ``status_counters``, without an asynchronous
       reset: the core's reset clears them at a ``clk`` edge through
       ``live_stages``, and each event and the settings bit pass a register
       first.
     - reset-domain crossing check (``make rdc``: 4 crossings into
       ``status_hold`` on release 1.6's RTL, none now); ``make unit``
