Unit testbenches
================

The unit testbenches in ``tests/unit/`` drive single units with the kit's
SRAM and cell models and compare them with the Python model or with
directed checks. Five scripts build and run them, and ``make unit`` runs
all five, with their planted faults, through the simulator's Verilator
front end. CI runs ``make unit`` right after the sign-off's bench checks.
A script passes only when it exits with 0 and prints the closing lines that
its benches give on success, so a bench that does not build, ends without
a verdict or runs past its time limit fails the target.

Builds on the gated RTL
-----------------------

Release 1.3 gave ``config_ring``, ``tile_cache`` and ``warp_lane`` a
``scan_en`` port and a clock gate (``clock_gate`` instantiates the kit cell
``sg13g2_slgcp_1``), and the benches were not changed with them. The ring
and tile cache benches stopped at elaboration ("Can't find definition of
variable: 'scan_en'"), and the map DMA and lane benches could not find
``clock_gate``. The benches now tie ``scan_en`` low, and the scripts read
``rtl/clock_gate.sv`` with the kit's cell models and the kit's SRAM models
with ``FUNCTIONAL`` defined, as sign-off simulates them. The tile script had
left the SRAM models without ``FUNCTIONAL``, which leaves their timing-check
branch undriven.

The map DMA bench then failed with other seeds than the first. Its copy of
a held output beat was 151 bits wide for 152 bits of tlast, tuser and data,
so every stall on a packet's last beat was reported as a change under
back-pressure (seeds 2, 3 and 5 of 1 to 6). The copy now has 152 bits, and
tlast is checked while a beat is held.

Run of ``make unit``
--------------------

``make unit`` at ``9cc1e16`` passed in 101 s, with at most two build
threads:

.. list-table::
   :header-rows: 1
   :widths: 18 44 26 12

   * - script
     - benches
     - closing lines
     - time
   * - ``run_tile.sh --faults``
     - tile sequencer, tile cache, map DMA port, ring, and 12 planted faults
     - ``16 passed, 0 failed``
     - 73 s
   * - ``run_lane.sh``
     - lane bench in four runs
     - ``11 passed``, ``11 passed``, ``2 passed``, ``2 passed``
     - 6 s
   * - ``run_fft.sh``
     - FFT engine
     - ``PASS 7 frames``
     - 2 s
   * - ``run_corr.sh``
     - phase correlator
     - ``PASS corr: 16492 checks``
     - 1 s
   * - ``run_xbar.sh --faults``
     - frame ingest, crossbar, frame admission, and 2 planted faults
     - ``5 passed, 0 failed``
     - 18 s

Faults 13 and 14 were added at ``bd0d15c`` with the ring bench's
``scan_reset`` test, and ``run_tile.sh --faults`` at ``d5c3736`` gave ``18
passed, 0 failed`` in 60 s.

Every planted fault was detected in that run. A fault counts only when its
bench gives the verdict FAIL and every test named with the fault reports
FAIL.

.. list-table::
   :header-rows: 1
   :widths: 6 20 50 24

   * - fault
     - file
     - change
     - result
   * - 1, 2
     - tile list builder, sequencer
     - near cell count plus one, slot conflicts never seen
     - FAIL, 1 and 7 errors
   * - 3, 4
     - ``tile_cache.sv``
     - lane read from the other macro, first-lane flag never set
     - FAIL, 24,991 and 1 errors
   * - 5, 6
     - ``map_dma_port.sv``
     - beats written without a slot match, or on every first beat
     - FAIL, 3 and 3 errors
   * - 7, 8
     - ``config_ring.sv``
     - valid bit kept through a ring reset, no resend after a core reset
     - FAIL, 32 and 48 errors
   * - 9
     - ``config_ring.sv``
     - settings transfer kept through a core reset
     - ``deferred_update`` FAIL
   * - 10, 11
     - ``config_ring.sv``
     - status handshake, or ``status_hold``, reset by the core reset
     - ``status_capture`` FAIL
   * - 12
     - ``config_ring.sv``
     - release 1.3's surviving mutant 109 (Surviving mutants, Release 1.3's
       mutant 109)
     - ``status_capture`` FAIL
   * - 13
     - ``config_ring.sv``
     - mutant 90 of the current draw: ``ring_rst_n`` inverted in the scan
       bypass of ``status_reset``
     - ``scan_reset`` FAIL, 3 errors
   * - 14
     - ``reset_sync.sv``
     - the same inversion in every reset synchronizer
     - ``scan_reset`` FAIL, 6 errors
   * - 1 (xbar)
     - ``frame_ingest.sv``
     - input left open after a frame without tlast
     - all three ``tready_after_*`` FAIL
   * - 2 (xbar)
     - ``frame_ingest.sv``
     - input closed when beat 4095 reaches the head of the buffer
     - all three ``tready_after_*`` FAIL

The target was seen to fail on bad inputs. Its runner, ``run_all.sh``,
was run with the same simulator command and a 3 s limit on each bench run.
The ring and frame admission benches ended without a verdict, and the
runner closed on ``unit: 3 passed, 2 failed``. With a simulator command
that does not exist every script failed to build, and it closed on
``unit: 0 passed, 5 failed``. Every script also passed once with Verilator
in place of the simulator, with the faults of ``3bbb87e`` (400 s, most of
it in the builds).

Tests of the three faults
-------------------------

Commit ``7d87a85`` mended three faults at the settings ring and the frame
input, and ``c97abfe`` then closed the frame input one cycle earlier. Five
tests cover them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - sequence and check
   * - ``deferred_update`` (ring bench)
     - Set A is shifted and updated while the core reset falls, 100 ns
       before to 300 ns after the update in 25 ns steps. Set B is updated
       during the 60 us reset, and the host pauses after 20 to 119 bits of
       set C until the reset ends (1,700 runs). ``settings_pending`` may only
       take the reset value, a set shifted whole and updated, or the set
       before it without its valid bit after a ring reset, and in each run
       it must take A (if the core took it before its reset), 0, B and C in
       that order.
   * - ``status_capture`` (ring bench)
     - The status input carries whole words (each half the complement of
       the other) and changes every core cycle. A 32 ns core reset starts
       0.5 to 82 ns before the ring edge that loads ``status_ring``, in
       0.5 ns steps. ``status_hold`` must not change while the ring's
       synchronized request is high, the ring must take the word held when
       that request rose, and the word read through the ring must be whole.
   * - ``tready_after_ring_reset``, ``tready_after_invalid_set``,
       ``tready_after_pose_full`` (frame admission bench)
     - A frame of 4,096 beats without tlast is sent, and ``frame_allow`` falls by
       a 100 ns ring reset, a set with the valid bit 0 or a full pose
       buffer, acting from 8 cycles before that frame's last beat to 200
       cycles after it, with the next frame offered back to back or later
       (36 runs each). ``frame_tready`` must be 0 whenever no frame is in
       progress and ``frame_allow`` is 0, and the next frame must complete
       once frames are admitted again.

The tag ``release-1.3.1`` is not in this checkout. Release 1.3.1 kept the
RTL of release 1.3, and ``7d87a85`` is the first change to it, so its parent
``856bfe8`` gives release 1.3.1's RTL. Copies of ``rtl/`` from ``856bfe8``
and ``7d87a85`` were run with the benches of ``9cc1e16`` (``RTL_DIR``, and
``BENCH_ARGS=+sweep_all`` so that the ring sweep ran to its end).

.. list-table::
   :header-rows: 1
   :widths: 28 26 22 24

   * - test
     - release 1.3.1 (``856bfe8``)
     - ``7d87a85``
     - ``c97abfe`` (run at ``9cc1e16``)
   * - ``deferred_update``
     - FAIL, 1,700 of 1,700 runs
     - pass
     - pass
   * - ``status_capture``
     - FAIL at every offset
     - pass
     - pass
   * - ``tready_after_ring_reset``
     - FAIL, ``frame_tready`` high in 162 cycles
     - FAIL, 11 cycles
     - pass, 0 cycles
   * - ``tready_after_invalid_set``
     - FAIL, 588 cycles
     - FAIL, 16 cycles
     - pass, 0 cycles
   * - ``tready_after_pose_full``
     - FAIL, 34 cycles
     - FAIL, 16 cycles
     - pass, 0 cycles

On release 1.3.1 the core took A after its reset, and then a word that the
host never sent, at every reset onset and pause length. Any core
reset longer than a few ring cycles left the ring's resend request
waiting, so B's update was deferred until the reset ended and then loaded
the shift register as it stood::

   deferred update, 100 bits of C, core reset -100 ns from the update: settings_pending took 0 A bdab24e3348f24ae4fa89b2e7b217d0578998da29fe1 C
   test deferred_update: FAIL, 1700 of 1700 runs failed

On the same RTL ``status_hold`` moved under the ring's request at every
offset, because the core reset cleared it and the core reloaded it once the
reset ended. A cleared word was captured where the capture came before the
reload, and a reloaded word where it came after::

   status_hold moved under the request with the reset at (ns): 0.5 to 82.0
   a word that was not whole was taken with the reset at (ns): 0.5 to 33.0
   a whole word other than the requested one was taken with the reset at (ns): 0.5 to 1.0, 2.0 to 2.5, 4.0 to 4.5, 33.5 to 82.0

On release 1.3.1 ``frame_tready`` stayed 1 after every frame without
tlast, and all 54 runs with the next frame offered later failed. On
``7d87a85`` only runs whose cause acted before that frame's last beat
failed (43 of 108), each with ``frame_tready`` high for the one cycle
before the input closed at the head of the buffer::

   pose_full -1 cycles from the last beat, next frame back to back: frame_tready high in 1 cycles
   test tready_after_pose_full: FAIL, 36 runs, frame_tready high in 16 cycles

On ``c97abfe``'s RTL all five tests pass, and none of the runs shows
``frame_tready`` high::

   test status_capture: pass, 164 resets 0.5 to 82.0 ns before the capture
   test deferred_update: pass, 0 of 1700 runs failed
   test tready_after_pose_full: pass, 36 runs, frame_tready high in 0 cycles

Test of short core resets
-------------------------

Release 1.4's ring watched the core's synchronized reset through a
synchronizer sampled on ``ring_clk``, so a core reset that started and
ended between two ``ring_clk`` edges was not seen, while it still restarted
the settings transfer in the core. A run of such resets kept an update
deferred past the host's 8 idle cycles, and the holding register then took
the end of one set and the start of the next. The mend makes the watch a
reset synchronizer on ``ring_clk`` that the core's synchronized reset clears
at once (design review, row P4).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - test
     - sequence and check
   * - ``core_reset_burst`` (ring bench)
     - The core holds set S and is idle, and the host shifts set B. Core
       resets of the minimum length (pin low for 32 ns, the core's
       synchronized reset driven as ``u_core_reset`` drives it: low at once,
       high at the second ``clk`` edge after the pin rises) come once a
       ``ring_clk`` cycle, the pin falling 0.5 to 49.5 ns after the rising
       edge in 1 ns steps: ten from 4 cycles before B's update, with 20, 26,
       73 or 119 bits of set C shifted after the host's 8 idle cycles (200
       runs); and 182 from the first bit of B's shift, at 0.5, 13, 25.5 and
       38 ns with 26 or 119 bits of C (8 runs). B must reach
       ``settings_pending`` within 8 ``ring_clk`` cycles after the last reset
       ends and stay there until C is updated, ``settings_pending`` must take
       0, B and C in that order, and the core must never hold a set that the
       host did not send whole.

Release 1.4's RTL (``rtl/`` of tag ``release-1.4``, ``e53e9cf``) and the
mended RTL were run with the bench of this change through the simulator's
Verilator front end, the first with ``BENCH_ARGS=+sweep_all`` so that the
sweep ran to its end. Each whole bench took 20 s.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - test
     - release 1.4
     - mended
   * - ``core_reset_burst``
     - FAIL, 18 of 208 runs
     - pass, 0 of 208 runs
   * - ``deferred_update``, ``status_capture``, ``scan_reset``
     - pass
     - pass

On release 1.4 the ten resets failed with the pin falling 0.5 to 3.5 ns
after the ring edge, with every length of C, and the long run failed at
0.5 ns. From 4.5 ns on, each reset's synchronized low reached a
``ring_clk`` edge, the ring saw it, and the run passed. In every failed run
the core took S back when the resets stopped, and then a set that the host
never sent::

   core reset burst, 10 resets from 4 cycles before the update, pin falling 0.5 ns after the ring_clk edge, 26 bits of C: settings_pending took 0 S bbb3957bd6001623007a781f477955c23e8edd6adc03 C
   test core_reset_burst: FAIL, 18 of 208 runs failed
   ten resets from 4 cycles before the update failed with the pin falling at (ns after the ring_clk edge): 0.5 1.5 2.5 3.5

The mended RTL passed every run::

   test core_reset_burst: pass, 0 of 208 runs failed
   PASS config_ring

``run_tile.sh --faults`` plants release 1.4's watch in the mended RTL as
fault 15 and requires ``core_reset_burst`` to fail. The bench's check of
the registers that ``ring_rst_n`` clears no longer lists the watch, which
the core's reset clears.

Gate-level test of a core reset at a ring_clk edge
--------------------------------------------------

In release 1.5 the ring's watch of the core reset drove the enables of the
holding register and of ``holding_loaded``, ``update_pending``,
``send_pending`` and ``request`` directly. The watch falls when the core's
synchronized reset is asserted, at any time against ``ring_clk``, so near a
``ring_clk`` edge some of those flip-flops took the new state and others
kept the old one. A two-state RTL simulation cannot show this. The mend
passes the watch through two ``ring_clk`` stages (``core_live_stages``)
before the logic uses it (design review, row P5).

``make ring-gate`` synthesizes ``config_ring`` alone, places it, buffers
it, builds a clock tree on each clock, and simulates the placed netlist with
its SDF at the slow corner and the kit's timing checks. Each of 201 trials
starts from both resets. The core takes set A, the host shifts in B (every
bit but the valid bit differs from A), and a first core reset makes the ring
send A again. B's update comes while that request is high and is deferred.
The second core reset falls from 2 ns after to 8 ns before the fourth
``ring_clk`` edge after the core's copy, in 50 ps steps. At that edge
``request`` is low and the pending update waits only for the acknowledge to
fall. B must reach ``settings_pending`` within 400 ns after the reset ends,
and ``settings_pending`` must take no value but 0, A and B. A timing check
may fail only at the first stage of a synchronizer and at the watch.
``make ring-gate-negative`` runs the same flow on a copy of the current RTL
in which the two stages are replaced by release 1.5's direct connection,
and passes only when phases fail. The same flow was also run once by hand
on the ring's files of tag ``release-1.5``. All three were run in the
checkout at ``74abd78``, about 10 s each.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - result
     - tag ``release-1.5``
     - release 1.5's watch planted
     - mended
   * - failed phases
     - 59 of 201
     - 51 of 201
     - 0 of 201
   * - A back
     - 17 phases, 1.05 to 1.85 ns before the edge
     - 13 phases, 0.95 to 1.55 ns
     - none
   * - a mix of A and B
     - 42 phases, 1.90 to 3.95 ns before the edge
     - 38 phases, 1.60 to 3.45 ns
     - none

Timing checks failed only at the first stages of the synchronizers and at
the watch in the mended run. On release 1.5's watch they also failed at bits
of ``holding`` and at ``update_pending`` and ``send_pending``. The planted
copy differs from the release's files also in the clock gate, which is open
during a core reset, so the two placements and their failing windows
differ. One line of the planted run::

   ring gate: phase 109 failed, rst_n falls 3.45 ns before the edge: mix, bits of B 0-110 112-174, the rest of A

In every phase of the mended run B reached ``settings_pending`` within
400 ns after the second reset ended. The ring unit testbench passes on the mended RTL with
``core_reset_burst`` (0 of 208 runs failed) and ``deferred_update`` (0 of
1700), and its check of the registers that ``ring_rst_n`` clears now names
the two stages.

The other places where a reset meets flip-flops that it does not clear were
read in the RTL, with no further test. Between the clocks, every other path
from a reset passes a synchronizer: the core sees the ring reset through
``ring_reset_sync``, and the core's acknowledge and ``want``, which the core
reset clears, reach the ring through their synchronizers. Within ``clk``,
the core reset clears the counters that ``status_hold`` copies, so a copy at
the edge of a core reset can mix counter bits (listed as open in the
README). The ring reset clears the status handshake that enables
``status_hold``, and a copy loaded at its edge is loaded again in every
later cycle of that reset, before a request can rise. Within ``ring_clk``,
the ring reset clears ``update_pending`` and ``request``, which enable the
holding register, so a load at its edge can leave the holding register
mixed. ``holding_loaded`` is cleared with them, so that word is never sent,
and the core has copied the running transfer within 32 ns of the request,
before the next ``ring_clk`` edge.

Not checked
-----------

Two parts of the ring's mends were undone alone and no test failed. With
the old ``idle`` term, the ring still waits up to two ring cycles for the
acknowledge to fall after a core reset, which the host's eight idle cycles
after an update cover. With ``status_acknowledge_sync`` reset by the core
reset, ``status_hold`` can reload early, but only while the ring's request
is low. Neither is a planted fault. The word that release 1.3.1 delivered
was not compared bit by bit with B's bits k to 175 followed by C's bits 0
to k - 1. The benches run in two states through the Verilator front end,
so unknown values were not traced.

The gate-level sweep moves only the fall of the core's reset against
``ring_clk``. ``clk`` keeps one phase against ``ring_clk``, and the core's
reset falls half a ``clk`` cycle from a rising ``clk`` edge, because the
kit's models check setup and hold at flip-flops held in reset. The ring is
placed alone with trees of its own, so its delays are not those of the
block's layout, and the window of failing phases there is not known. The
counts depend on the values of A and B, which each phase draws from a fixed
seed.
