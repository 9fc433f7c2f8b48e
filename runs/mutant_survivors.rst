Surviving mutants
=================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The draw depends only on the text of each expression, and a
mutant counts as caught when a testbench run fails with it. The bars are 85%
and 70%. On the RTL of commit ``c97abfe`` a partial sign-off (coverage and
mutants only, run ``mut1``) caught 28 of 30 (93%) and 14 of 20 in control
logic (70%, at the bar). It set mutant 27 aside, and eight survived. Its
full table is the run's ``mutants.csv``.

Commits ``7d87a85`` and ``c97abfe`` added expressions to ``config_ring``
(the ring's synchronizer of the core reset, and ``status_reset``, the reset
synchronizer of the core's side of the status handshake) and to
``frame_ingest`` (the input-side beat count), so the draw changed. The new
mutant 90 lies in the scan bypass of ``status_reset``. The five control
survivors of release 1.3's draw are drawn again, each one number higher, and
mutants 1, 11 and 27 keep their numbers. Release 1.3's mutant 109 is not
drawn any more. Its number now belongs to a mutant of ``map_dma_port`` that
the testbench catches.

Release 1.6 added the reset term of the clock gates (``test_enable |
!reset_n`` in ``clock_gate``), and the control draw's mutant 103 now ties lane
2's unit gate open. It survives, so the control draw catches 13 of 20 (65%)
and the item is listed open. No proof covers it, and ``make mutant-trace``
compares its outputs with the RTL's over the testbench's runs
(``runs/reset_states.rst``). The other survivors are those of release 1.5.

Release 1.7 added ``status_counters`` and moved the status counters out of
``frame_ingest`` and ``map_dma_port``, and its draw (run61) numbers the same
survivors differently: 11 is 12, 101 is 100, 102 is 101 and 103 is 102.
The control draw holds the same 20 mutants as release 1.6's. In the draw
over all modules, two caught mutants of release 1.6 (``tile_arrived`` of
``map_dma_port`` stuck at 1, and a bit of a tile cache SRAM's read register
stuck at 1) gave way to two in the new code (the condition of
``writeback_end`` inverted, and ``frame_drop_q`` of ``status_counters``
stuck at 1), both caught. The survivors and the result (28 of 30, 13 of 20)
are those of release 1.6, and this record keeps release 1.6's numbers.

.. list-table::
   :header-rows: 1
   :widths: 12 8 34 20 26

   * - mutant
     - in 1.3
     - change
     - class
     - result
   * - 1 (all)
     - 1
     - ``corr_cordic_vector`` line 89, bit 5 of ``y_previous`` stuck at 0 in
       the subtract arm of iteration 13
     - never reached by the block's data
     - the changed inputs are proved never to come from a frame
   * - 11 (all)
     - 11
     - ``tile_list_builder`` line 118, ``ROTATE_CCW`` read as ``ROTATE_CW``
       in the load of ``bit_index`` and ``subtract_phase``
     - reached, masked
     - equivalent with all inputs free
   * - 27 (all), set aside
     - 27
     - ``frame_store`` line 21, bit 1 of bank 7's SRAM address inverted
       after the select of the write or read address
     - reached, hidden by the macro's start contents
     - macro pins equal but for the inverted bit, and the macro model
       returns the same words
   * - 90 (control)
     - new
     - ``reset_sync`` line 24 in ``status_reset`` alone, ``ring_rst_n``
       inverted in ``scan_mode & rst_n``
     - reached only with ``scan_mode`` at 1
     - equivalent with ``scan_mode`` at 0, caught by the ring unit
       testbench
   * - 91 (control)
     - 90
     - ``phase_correlator`` line 332, ``rotate_out_valid`` stuck at 1 in the
       pose unit's ``rotate_valid``
     - reached only after a core reset, masked
     - equivalent with all inputs free
   * - 97 (control)
     - 96
     - ``tile_list_builder`` line 58, ``state == BOX`` inverted in the load
       of the tile bounds
     - masked while the pose holds still
     - equivalent under the tile sequencer's guarantees
   * - 98 (control)
     - 97
     - ``phase_correlator`` line 178, the hold of ``write_address_q`` in
       groups 0 to 2 stuck off
     - reached, masked while forward range passes run whole
     - equivalent under whole passes
   * - 101 (control)
     - 100
     - ``tile_list_builder`` line 35, the load condition of ``edge_half``,
       ``limit_outer`` and ``limit_inner`` inverted
     - masked while the settings hold still
     - equivalent under the tile sequencer's guarantees
   * - 102 (control)
     - 101
     - ``fft_pass_control`` line 282, ``clear || frame_abort`` stuck at 0 in
       the logic of ``r1_half``
     - reached, masked
     - equivalent with all inputs free

None of the nine changes an output in functional operation. Six are proved
equivalent to the original in their unit, three of them under guarantees
that the rest of the block gives the unit, and mutant 90 is proved
equivalent with ``scan_mode`` at 0, as every testbench run holds it. Mutant 1
is proved to need spectrum values that the block never produces, and mutant
27 to reach its SRAM macro through a fixed permutation of the addresses,
which the macro's undefined start contents hide. Mutant 90 does change the
scan-mode resets, and a test of the ring unit testbench now catches it.

The proofs read the original and a mutated copy of the unit with Yosys
(``read_slang``), give every register a common start of zeros, leave every
input free (``rst_n`` included) except where a model of the unit's
surroundings or a tied port is named below, and compare the two in ABC. The
mutated copy is made from the unchanged RTL by a text edit that stops with
an error when the edited line is not found exactly as expected. A proof
passes only on ABC's "Networks are equivalent", and a counterexample, an
undecided result, a time-out or a missing file fails. ``make survivors``
runs all of them and the bad inputs below, and CI runs it.

Causes
------

Mutant 102 lets ``r1_half`` load in a clear or abort cycle. It reaches only
``r2_half`` and then ``feed_high``, which ``r2_valid`` masks, and the clear
zeroes ``r1_valid`` in the same cycle.

Mutant 11 loads the multiply counters in ``ROTATE_CW`` instead of
``ROTATE_CCW``. The counters are read only in ``MULTIPLY``, which is always
entered from ``ROTATE_CCW``, which is always entered from ``ROTATE_CW``, so
both copies enter ``MULTIPLY`` with 23 and 0.

Mutant 91 passes the rotation CORDIC's tag to the pose unit without its
valid. The tag chain has no reset, so the two differ only when a core reset
cuts a pose rotation in flight. The stray pulse sets ``rotated_q`` and loads
``cos_q`` and ``sin_q`` within 17 cycles of the release, but the next
``frame_start`` clears ``rotated_q``, and the first frame after a core reset
has no reference and starts no translation.

Mutants 97 and 101 make the list builder reload the tile bounds and the fan
and range limits in every cycle of a list instead of once. The copies agree
as long as the pose and the settings hold still while the list is built,
which the tile sequencer guarantees: the warp pose loads on the start that
starts the builder, the start is taken only while no warp is busy, and a
set is loaded at a frame's first beat, which is admitted only after the
previous warp has ended (specification, sections Settings and Frame
admission). The proofs wrap both copies in the same model of those
guarantees (``tests/mutants/list_builder_env.sv``). With the settings left
free, mutant 101 changes the list, and the check says so (Bad inputs).

Mutant 98 loads the reference write address at every phase instead of at
the last phase of each group of four. A group's write waits one cycle when a
reference read falls in the cycle after its last phase, and the read comes
three cycles before the phase of its own index leaves the CORDIC, so the
next group's first phase can never overtake a waiting write while the bins
come in whole groups. A forward range pass always sends bins 0 to 2047 once
it has begun, because no frame is admitted or aborted while the engine is
busy (Frame admission), so the proof models the bin index as a count that
restarts at 0 only after whole groups. Without that model the mutant is
observable: a unit trace that restarts the pass three cycles into a group
(``make collect-trace``) writes group 0 to address 1 in the mutant.

Mutant 1 changes the phase of a bin only when its vector is longer than
35,992, 1.098 times full scale of one component. An exhaustive unit run of
the original and the mutant side by side over every input pair (``make
cordic-mutant``) finds 4,709,654 such inputs, all with both components of
16,433 or more, and always a change of -4 in 2^16 of a turn. The forward
range pass never gives such a bin when the bearing pass's largest value has
its top bit at bit 4 or higher, which holds for every frame with a window
row sum of 16 or more: every bearing output is at most its row's sum plus
the transform's rounding, and the pass normalization and the range pass's
own rounding then bound every range output below 35,992
(``tests/mutants/cordic_reach.py bounds``). Where the top bit is bit 2 the
bound leaves room, and an exhaustive run over all 1,329,890,704 rows with a
sum of 7 or less (``tests/mutants/cordic_rows.cpp``) found none that reaches
the region. Where it is bit 3, rows whose sums are all 15 or less, the range
pass would need a bearing output of length 17.57 or more. Each output of the
64-point transform depends on the inputs through a binary tree whose two
branches at every butterfly take disjoint inputs, so a dynamic programme
over that tree, with the exact fixed-point operation of every node, finds
every value that any row with a sum of 15 or less can give
(``tests/mutants/cordic_tree.py``, ``make cordic-reach``). The longest is
17.20 (``|X|^2 = 296``, bin 1 at (-14, -10)), which reaches only about
35,240 in the range pass. The programme matches the model on every row
with a sum of 4 or less (814,385 rows) and on 20,000 random rows, and
reproduces the enumeration's 74 for sums of 7 or less.

Mutant 27 inverts bit 1 of bank 7's address behind the select of
``frame_store``, so writes and reads of that bank alike go to the word whose
address differs in bit 1. The macro is single-ported and its test port is
tied off, so nothing else reaches its words. A single-port memory addressed
through a fixed permutation cannot be told apart from the plain one at its
ports when its start contents are unconstrained, because the mutant with
start contents C behaves exactly as the original with C permuted, and the
SRAM's contents at power-up are not defined. The sign-off sets it aside as
an address bit inverted at every access of a RAM, and the proof below stands
either way.

Mutant 90 inverts ``ring_rst_n`` in the scan bypass of ``status_reset``,
whose output is ``stage2 | (scan_mode & rst_n)``. With ``scan_mode`` at 0
the term is 0 in both copies, and the locked testbench ties ``scan_mode``
to 0 in every run. With ``scan_mode`` at 1 the core's side of the status
handshake (``status_request`` and ``status_acknowledge_sync``) stays out of
reset while ``ring_rst_n`` is low, and is held in reset for two ``clk``
edges after the pin rises. The specification's section Resets requires
that the pins reset the registers directly with ``scan_mode`` at 1. The
edit applies to the ``status_reset`` instance alone (a renamed copy of
``reset_sync`` that only that instance takes), so ``ring_reset`` keeps its
own bypass.

Scan-mode resets in the ring unit testbench
-------------------------------------------

The test ``scan_reset`` of the ring unit testbench sets ``scan_mode`` to 1
and asserts ``ring_rst_n`` 1 ns after a ``clk`` edge at which the core holds
its status request and sees the acknowledge, with ones in the shift
register and a word in ``status_ring``. 0.1 ns later, before any clock
edge, and again three ring cycles later, every register that the pin resets
must hold its reset value: both stages of ``ring_reset`` and
``status_reset``, the shift register, the settings handshake, ``status_ring``,
``status_acknowledge``, the four ring-side synchronizers, ``status_request``
and ``status_acknowledge_sync``. The pin is then released between edges,
and ``status_request`` must rise at the first ``clk`` edge and the shift
register must shift at the first ``ring_clk`` edge, where the synchronized
release takes two. The test ends with a ring reset in functional mode and a
set that must reach the core.

``tests/unit/run_tile.sh --faults`` at ``d5c3736`` (RTL of ``c97abfe``)
gave ``18 passed, 0 failed`` in 60 s. The planted-fault list makes one text
edit per fault, and ``reset_sync.sv`` is shared by both synchronizers, so
mutant 90 is planted as fault 13 through ``config_ring.sv`` (the instance's
``scan_mode`` tied to 0 and the inverted term put after it). Fault 14 is the
same inversion in ``reset_sync.sv`` and reaches both synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - RTL
     - ``scan_reset``
     - errors
   * - unchanged
     - pass
     - none, ``PASS config_ring``
   * - fault 13, mutant 90
     - FAIL
     - 3, on the core's side only: ``status_request`` and
       ``status_acknowledge_sync`` set 0.1 ns after the pin fell,
       ``status_request`` set three ring cycles into the reset, and no rise
       of ``status_request`` at the first ``clk`` edge after the release
   * - fault 14, both synchronizers
     - FAIL
     - 6, three on the core's side as with fault 13, and three on the ring
       side (shift register, settings handshake, ``status_ring``,
       ``status_acknowledge`` and two synchronizers set in the reset, and no
       shift at the first ``ring_clk`` edge after the release)

The test's start condition was seen to fail on a copy of the testbench that
waits for the acknowledge to fall instead of rise. The core reset's own
synchronizer, ``u_core_reset`` in ``pollino_mos``, lies outside the ring
unit, and no testbench checks its scan bypass.

Release 1.3's mutant 109
------------------------

Release 1.3's mutant 109 dropped ``status_request`` in every core cycle
that does not raise it. The testbench reads the status only after it has
been still for at least 264 core cycles, so it missed the mutant. Commit
``7d87a85`` moved ``status_hold`` into a block of its own and left the lines
of the request's hold as they were, so the edit of
``tests/mutants/status_mutant.sh`` applies to the current RTL unchanged and
makes the same mutation. ``make status-trace`` runs the original and the
mutant side by side with 8 ns and 50 ns clocks at the 17 ring clock phases
that the testbench's seeds give, and every phase still shows 13 to 19
differing captures, all between 9 and 50 cycles after a change of the
status and none later::

   capture 9 cycles after the change: original 0, mutant 1, status 1
   capture 31 cycles after the change: original 25, mutant 24, status 25
   status trace, seed 1: 13 of 321 captures differ, 9 to 50 cycles after the change, 0 at 264 or more
   status trace, seed 15: 19 of 321 captures differ, 18 to 43 cycles after the change, 0 at 264 or more

A planted copy of the mutant fails the ring unit testbench's
``status_capture`` test, which reads the status while it changes (fault 12,
7,705 errors).

Proofs
------

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - engine
     - result
   * - 102
     - ``mutant-proof-pass_half``
     - ``miter``, ``dprove``
     - equivalent
   * - 11
     - ``mutant-proof-multiply_count``
     - ``bmc3 -F 8``, then one-step induction over the outputs, the equal
       registers and two counter properties
     - equivalent
   * - 97
     - ``mutant-proof-tile_box``
     - as 11, with the bounds' properties
     - equivalent
   * - 101
     - ``mutant-proof-frame_parameters``
     - as 11, with the limits' properties
     - equivalent
   * - 98
     - ``collect-proof``
     - ``dprove`` on the macro pins and the bin counters, then ``scorr`` and
       ``&cec`` on every output
     - equivalent
   * - 1
     - ``cordic-mutant``, ``cordic-reach``
     - exhaustive unit run, bound of the range pass, tree programme over
       the bearing transform
     - the changed inputs are never produced
   * - 91
     - ``pose-proof``
     - ``dprove`` on the translation control, then ``scorr`` under that
       result and ``&cec`` on every output
     - equivalent
   * - 27
     - ``frame-store-proof``
     - ``&cec`` on the macro pins, ``dprove`` on the read data, ``dprove``
       on the macro model through the flip
     - equivalent in all three steps, the start contents by argument
   * - 90
     - ``mutant-proof-scan_bypass``
     - ``miter``, ``dprove`` on ``config_ring`` with ``scan_mode`` tied to 0
     - equivalent, the two copies synthesize to the same netlist
   * - 103
     - ``mutant-trace``
     - every output hashed at every clock edge of the eleven testbench runs
       (not a proof)
     - unchanged in 11 of 11 runs

For mutants 11, 97 and 101 the engines could not find unaided that a
register differs only while nothing reads it, so the proof netlist holds
both copies and asserts, besides the outputs, that every register outside
the mutated logic is equal and one to four properties of the mutated
registers. The base case and the induction step cover all assertions
together, so nothing is assumed. For mutants 91 and 98 the reference macro
is cut out of both copies and one free read word is shared. For mutant 91
this is sound because the macro's inputs come from the bin phase logic
alone, which the mutation does not reach. For mutant 98, whose mutation
drives the macro's address, a first step proves the macro's pins equal
whenever they matter (``ram_en`` always, ``ram_we`` and ``ram_addr`` when
enabled, the write word when written), so both macros see the same accesses
and return the same words.

The proof of mutant 27 has three steps. The macros of all eight banks are
cut out of both copies of ``frame_store`` and each bank's read word is one
free input shared by both copies. The first step proves that every pin of
the mutant's eight macros equals the original's, except bank 7's
``A_ADDR``, which equals the original's with bit 1 inverted. The second
proves ``rd_data`` equal in every cycle for any shared read words. The third
takes the kit's behavioural model of the macro (512 words of 64 bits),
driven as the memory wrapper drives it with the test port off, and proves
that the model addressed through the flip returns the same word as the
plain model in every cycle, from equal start contents. Latch correspondence
pairs every one of the 65,664 latches of the two memories. That the start
contents may be anything is the argument given under Causes.

The proof of mutant 90 first checks that the two netlists differ with every
port free, then ties ``scan_mode`` to 0 in both. Its miter steps both clock
domains on one clock and turns the asynchronous resets into synchronous
ones, which is sound here because the tied copies give the same netlist.
The clock gate's kit cell is read as a behavioural latch
(``tests/mutants/clock_gate_cell.sv``).

Run on the current RTL
----------------------

``make BUILD=/var/cache/pollino/mutants -j 4 survivors`` at ``d5c3736``, on
the RTL of ``c97abfe``, passed every target in 10 min 30 s. An earlier
run at ``1ed8b8b``, before mutant 90's proof and bad input were added,
passed every other target in 10 min 35 s. Every text edit applied to the
current RTL unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - target
     - result
     - time
   * - ``mutant-proof-pass_half``
     - equivalent
     - 0.3 s
   * - ``mutant-proof-multiply_count``
     - equivalent
     - 428 s
   * - ``mutant-proof-tile_box``
     - equivalent
     - 483 s
   * - ``mutant-proof-frame_parameters``
     - equivalent
     - 485 s
   * - ``mutant-proof-scan_bypass``
     - equivalent, same netlist with ``scan_mode`` at 0
     - 0.3 s
   * - ``pose-proof``
     - translation control, then every output equivalent
     - 74 s, 20 s
   * - ``collect-proof``
     - macro pins, then every output equivalent
     - 4 s, 14 s
   * - ``cordic-mutant``
     - the angle differs for 4,709,654 inputs, by -4 at most, shortest
       vector 35,992.26
     -
   * - ``cordic-reach``
     - no row reaches the region
     - 150 s
   * - ``collect-trace``
     - cycle 2093, write address 0 in the original and 1 in the mutant
     -
   * - ``frame-store-proof``
     - equivalent in all three steps
     - 108 s for the macro model
   * - ``status-trace``
     - 13 to 19 differing captures at every phase, 9 to 50 cycles after
       the change
     -
   * - bad inputs (below)
     - each failed as it must
     -

Bad inputs
----------

Each check was seen to fail in the run at ``d5c3736``:

* ``mutant-negative-tile_scan`` (``state == BOX`` changed to ``state ==
  SCAN`` in the same place) ends in a counterexample in frame 3.
* ``mutant-negative-settings_free`` (mutant 101 with the settings hold taken
  out of the model) ends in a counterexample in frame 1.
* ``mutant-negative-scan_free`` (mutant 90 with ``scan_mode`` left free)
  ends in a counterexample in frame 5.
* ``pose-proof-negative`` (``rotate_out_valid`` held at 1 on the whole net,
  so that ``cph_valid`` sees it too) ends in "Networks are NOT EQUIVALENT"
  and a trace from ``bmc3`` in frame 0.
* ``collect-proof-negative`` (the write-address edit that also moves the
  load of the first phase of a group) ends in a counterexample at the macro
  pins in frame 21.
* ``frame-store-proof-negative`` runs two bad inputs. Bit 1 of bank 7's
  address inverted on reads alone ends in "Networks are NOT EQUIVALENT" at
  the macro pins and a trace in frame 0. The macro model's address bit
  stuck at 1 instead of inverted, which is no permutation, passes the first
  two steps and ends in a counterexample in frame 2 of the third.
* ``status-trace-negative`` runs two bad inputs. An unchanged copy of
  ``config_ring`` shows no differing capture at any phase, and the check
  exits 1. The mutant checked against a still time of 40 cycles instead of
  264 shows 4 to 6 late differences at every phase, and the check exits 3.

Earlier runs showed the rest fail: ``cordic-mutant`` when no input tells
the mutant apart, ``cordic_tree.py`` with ``--target 16.0`` (exit 1) and
with the halving of sums changed from floor to rounding (exit 2), the text
edits of ``cordic_mutant.py``, ``frame_store_proof.sh`` and
``status_mutant.sh`` on edited copies of their RTL files, and
``status_trace.py`` on a deleted log, an exit status of 1 and a log without
its summary line. These were not repeated on the current RTL.

Guarantees in the testbench runs
--------------------------------

The proofs of mutants 97, 101 and 98 hold only while the rest of the block
behaves as their models say. ``make guarantees`` checks those models against
the block itself. Two checkers (``scripts/guarantees.sv``) are bound into the
tile sequencer and the phase correlator while the testbench runs unchanged,
and each assertion below reports by name. The first four check the list
builder's model of mutants 97 and 101, and ``bins_in_turn`` checks the bin
count of mutant 98. Together the first four keep the settings still from
the cycle before a start and the pose from the cycle after it to the end of
the warp, which holds the whole list, since a start is only taken while no
warp is busy.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - assertion
     - bound into
     - checks in every cycle of the unit's clock
   * - ``pose_at_start``
     - ``tile_sequencer``
     - the pose at the list builder's ports (``warp_heading``,
       ``warp_pos_x``, ``warp_pos_y``) changes only in the cycle after a
       start
   * - ``settings_idle``
     - ``tile_sequencer``
     - ``fan_half``, ``range_min`` and ``range_max`` at the list builder
       change only after a cycle with no warp busy and no start
   * - ``settings_before_start``
     - ``tile_sequencer``
     - a start is taken only in a cycle whose settings equal those of the
       cycle before
   * - ``busy_until_end``
     - ``tile_sequencer``
     - ``warp_busy`` rises only after a start and falls only after
       ``list_end`` with no active slot
   * - ``bins_in_turn``
     - ``phase_correlator``
     - every forward bin carries the count of bins since the core reset or
       the last restart, and the index returns to 0 only where that count is
       a multiple of four

``pose_at_start``, ``settings_idle`` and ``busy_until_end`` compare two
samples with no core reset between them. A reset clears ``warp_busy``, and
the model's pose and settings registers have no reset and may load while the
builder is held idle. The bin count restarts with the correlator's reset, as
in the model.

``make BUILD=/var/cache/pollino/mutants guarantees`` on the RTL of
``c97abfe`` passed all 16 runs in 46 s (``guarantees: 16 passed, 0
failed``). All eleven testbench runs were checked with the plusargs of the
design description and an 8 ns clock, and no assertion fired. The simulator
runs in four states and takes the Verilator options of ``test=reset_min`` as
plain plusargs, so that run starts from unknown values instead of random
ones.

.. list-table::
   :header-rows: 1

   * - run
     - starts
     - lists
     - settings changes
     - forward bins
     - whole passes
   * - ``test=workload``
     - 3
     - 3
     - 1
     - 6,144
     - 3
   * - ``test=fans``
     - 5
     - 5
     - 3
     - 10,240
     - 5
   * - ``test=neighbors``
     - 3
     - 3
     - 1
     - 6,144
     - 3
   * - ``test=truncated``
     - 3
     - 3
     - 1
     - 6,144
     - 3
   * - ``test=stalls``, seed 3
     - 3
     - 3
     - 1
     - 6,144
     - 3
   * - ``test=core_reset``, seed 5
     - 4
     - 4
     - 2
     - 8,192
     - 4
   * - ``test=ring_reset``, seed 7
     - 4
     - 4
     - 2
     - 8,192
     - 4
   * - ``test=reset_min``, seed 11
     - 3
     - 3
     - 3
     - 6,144
     - 3
   * - ``test=writeback_reset``
     - 3
     - 3
     - 2
     - 6,144
     - 3
   * - ``test=writeback_stall``
     - 3
     - 3
     - 1
     - 6,144
     - 3
   * - ``test=edges``
     - 5
     - 5
     - 2
     - 10,240
     - 5
   * - all runs
     - 39
     - 39
     - 19
     - 79,872
     - 39

The lists took 162,586 cycles together. Every forward range pass ran whole,
so no run restarted a pass, even at a group boundary, and no core reset fell
inside a pass. A reset inside a pass is allowed by the model but remains
unexercised.

Each assertion was seen to fail in a probe run of ``test=workload`` with
``+guarantee_probe=NAME``, which breaks that guarantee once by a force and
ends the run 8 cycles later. A probe run passes only when its own assertion
fires after the probe and no other does.

.. list-table::
   :header-rows: 1

   * - probe
     - broken guarantee
     - cycle
     - failures
   * - ``pose_at_start``
     - bit 8 of ``warp_pos_x`` inverted in the scan of the second list
     - 30,201
     - 1
   * - ``settings_idle``
     - bit 0 of ``range_max`` inverted in the scan of the second list
     - 30,201
     - 1
   * - ``settings_before_start``
     - bit 0 of ``fan_half`` inverted in the cycle of the third start
     - 52,701
     - 1
   * - ``busy_until_end``
     - ``warp_busy`` forced low in the scan of the second list
     - 30,201
     - 1
   * - ``bins_in_turn``
     - ``fwd_index`` forced to 0 for one beat at bin 6 of the second pass
     - 22,313
     - 2

The second failure of ``bins_in_turn`` is bin 7, which follows the forced
restart. The target also fails on a missing log or exit status, a
simulation that fails or runs past ``CHECK_SECONDS``, a run that does not
report ``BENCH PASS``, any other error line, and a run that builds no list or
no whole pass. CI runs ``make guarantees``.

Not run
-------

The survivors of this draw were not rerun in the eleven testbench runs with
the sign-off's mutated netlists. The mutant figures above come from the
partial run ``mut1`` alone, not from a whole sign-off of ``c97abfe``.
