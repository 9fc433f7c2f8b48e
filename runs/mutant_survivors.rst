Surviving mutants
=================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The draw depends only on the text of each expression.
Releases 1.0 to 1.2 caught 28 and 15 of their draws, above the bars of 85%
and 70%, with the same seven survivors in each. Release 1.3 put
register groups behind clock gates in six files (commit ``d016bc7``), which
changed the set. A partial sign-off of that RTL, the mutant check alone,
caught 27 of 30 (90%) and 14 of 20 (70%, at the bar), and nine survived.

The mutant numbers in this document come from the draw of release 1.3's
RTL. The seven old survivors are all in it, and their units are unchanged.
Mutants 1, 11 and 90 kept their numbers, and 96, 97, 100 and 101 were 97,
98, 101 and 102 in the draw of releases 1.0 to 1.2. Mutants 27 and 109 are
new survivors. These numbers are those of the whole sign-off runs of run45
and run46 (the last with the lane arrays packed, commit ``cfd0236``), which
drew the same mutants. A partial run on release 1.3's first RTL had
numbered them one lower (95, 96, 99, 100 and 108). The sign-off set mutant
27 aside as an address bit inverted at every access of a RAM in the partial
run on commit ``cfd0236``, and kept it as a survivor in run45's, where its
analysis is not always finished; its proof below stands in either case.

Eight of the nine change nothing that a port can show. Six are proved
equivalent to the original in their unit, three of them under the
guarantees that the rest of the block gives the unit. Mutant 1 is proved to
need spectrum values that the block never produces. Mutant 27 is proved to
reach its SRAM macro through a fixed permutation of the addresses, which
the macro's unknown start contents hide. Mutant 109 changes the status word
that the configuration ring shifts out, and it is listed as a miss because
no testbench run reads the status while it changes.

The proofs read the original and a mutated copy of the unit with Yosys
(``read_slang``), give every register a common start of zeros, leave every
input free (``rst_n`` included) except where a model of the unit's
surroundings is named below, and compare the two in ABC. The mutated copy
is made from the unchanged RTL by a text edit that stops with an error when
the edited line is not found exactly as expected. A proof passes only on
ABC's "Networks are equivalent", and a counterexample, an undecided result,
a time-out or a missing file fails. ``make survivors`` runs all of them and
the bad-input runs below, and CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - mutant
     - change
     - class
     - result
   * - 1 (all)
     - ``corr_cordic_vector`` line 89, bit 5 of ``y_previous`` stuck at 0 in
       the subtract arm of iteration 13
     - never reached by the block's data
     - the unit's angle changes by 4 for 4,709,654 of the 2^32 inputs, all
       longer than 1.098 times full scale; proved unreachable from any
       frame
   * - 11 (all)
     - ``tile_list_builder`` line 118, ``ROTATE_CCW`` read as ``ROTATE_CW``
       in the load of ``bit_index`` and ``subtract_phase``
     - reached, masked
     - equivalent with all inputs free
   * - 27 (all)
     - ``frame_store`` line 21, bit 1 of bank 7's SRAM address inverted
       after the select of the write or read address
     - reached, hidden by the macro's start contents
     - macro pins equal but for the inverted bit, for all inputs; the macro
       model returns the same words from equal contents
   * - 90 (control)
     - ``phase_correlator`` line 332, ``rotate_out_valid`` stuck at 1 in the
       pose unit's ``rotate_valid``
     - reached only after a core reset, masked
     - equivalent with all inputs free
   * - 96 (control)
     - ``tile_list_builder`` line 58, ``state == BOX`` inverted in the load of
       the tile bounds
     - masked while the pose holds still
     - equivalent under the tile sequencer's guarantees
   * - 97 (control)
     - ``phase_correlator`` line 178, the hold of ``write_address_q`` in
       groups 0 to 2 stuck off
     - reached, masked while forward range passes run whole
     - equivalent under whole passes
   * - 100 (control)
     - ``tile_list_builder`` line 35, the load condition of ``edge_half``,
       ``limit_outer`` and ``limit_inner`` inverted
     - masked while the settings hold still
     - equivalent under the tile sequencer's guarantees
   * - 101 (control)
     - ``fft_pass_control`` line 282, ``clear || frame_abort`` stuck at 0 in
       the logic of ``r1_half``
     - reached, masked
     - equivalent with all inputs free
   * - 109 (control)
     - ``config_ring`` line 206, the hold of ``status_request`` stuck at 0
       while no new request is raised
     - observable at ``ring_dout``, not checked by the testbench
     - miss: a status capture within 50 cycles of a change can differ

Causes
------

Mutant 101 lets ``r1_half`` load in a clear or abort cycle. It reaches only
``r2_half`` and then ``feed_high``, which ``r2_valid`` masks, and the clear
zeroes ``r1_valid`` in the same cycle. A frame that is aborted in a range
pass reaches the changed logic, but nothing downstream reads the value.

Mutant 11 loads the multiply counters in ``ROTATE_CW`` instead of
``ROTATE_CCW``. The counters are read only in ``MULTIPLY``, which is always
entered from ``ROTATE_CCW``, which is always entered from ``ROTATE_CW``, so
both copies enter ``MULTIPLY`` with 23 and 0.

Mutant 90 passes the rotation CORDIC's tag to the pose unit without its
valid. The tag chain has no reset, so the two differ only when a core reset
cuts a pose rotation in flight. The stray pulse sets ``rotated_q`` and loads
``cos_q`` and ``sin_q`` within 17 cycles of the release, but the next
``frame_start`` clears ``rotated_q``, and the first frame after a core reset
has no reference and starts no translation.

Mutants 96 and 100 make the list builder reload the tile bounds and the fan
and range limits in every cycle of a list instead of once. The copies then
agree as long as the pose and the settings hold still while the list is
built, which the tile sequencer guarantees: the warp pose loads on the start
that starts the builder, the start is taken only while no warp is busy, and
a set is loaded at a frame's first beat, which is admitted only after the
previous warp has ended (specification, sections Settings and Frame
admission). The proofs wrap both copies in the same model of those
guarantees (``tests/mutants/list_builder_env.sv``). With the settings left
free, mutant 100 changes the list, and the check says so (below).

Mutant 97 loads the reference write address at every phase instead of at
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
the RTL (``make cordic-mutant``, the original and the mutant side by side
over every input pair) found 4,709,654 such inputs, all with both
components of 16,433 or more, and always a change of -4 in 2^16 of a turn.
The forward range pass never gives such a bin when the bearing pass's
largest value has its top bit at bit 4 or higher, which holds for every
frame with a window row sum of 16 or more: every bearing output is at most
its row's sum plus the transform's rounding, and the pass normalization and
the range pass's own rounding then bound every range output below 35,992
(``tests/mutants/cordic_reach.py bounds``). Where the top bit is bit 2 the
bound leaves room, and an exhaustive run over all 1,329,890,704 rows with a
sum of 7 or less (``tests/mutants/cordic_rows.cpp``) found none that reaches
the region. Where it is bit 3, rows whose sums are all 15 or less (a window
mean below a quarter of one step), the range pass would need a bearing
output of length 17.57 or more. Each output of the 64-point transform
depends on the inputs through a binary tree whose two branches at every
butterfly take disjoint inputs, so a dynamic programme over that tree, with
the exact fixed-point operation of every node, finds every value that any
row with a sum of 15 or less can give (``tests/mutants/cordic_tree.py``,
``make cordic-reach``, 100 s). The longest is 17.20 (|X|^2 = 296, bin 1
at (-14, -10), from w(22) = 1, w(25) = 4, w(26) = 3, w(27) = 6 and w(28) =
1), which reaches only about 35,240 in the range pass. The programme matches
the model on every row with a sum of 4 or less (814,385 rows) and on 20,000
random rows, and reproduces the enumeration's 74 for sums of 7 or less. So
no frame feeds the CORDIC a bin that the mutant changes.

Mutant 27 inverts bit 1 of bank 7's address behind the select of
``frame_store``, so writes and reads of that bank alike go to the word
whose address differs in bit 1. The macro is single-ported and its test
port is tied off, so nothing else reaches its words. Word k of the mutant's
macro then always holds what word k XOR 2 of the original's holds, and each
read returns the same data, as long as the contents started in that
relation. A single-port memory addressed through a fixed permutation cannot
be told apart from the plain one at its ports when its start contents are
unconstrained, because the mutant with start contents C behaves exactly as
the original with C permuted, and the SRAM's contents at power-up are not
defined. Release 1.2's sign-off drew the same change as its mutant 26 and
set it aside by its rule for a RAM's order of words, without proof. The
partial sign-off of release 1.3 lists it as a survivor.

Mutant 109 drops ``status_request`` in every core cycle that does not raise
it, instead of holding it until the ring acknowledges. While the
acknowledge is low, the request toggles at the core clock and
``status_hold`` reloads every second cycle. The ring samples the request
through its synchronizer, catches a high phase within a few ring cycles and
copies ``status_hold`` into ``status_ring``, so the handshake runs on a
shorter and differently timed loop. A status capture shortly after a change
of the status then shifts out a different count than the original does,
newer or older (see the trace below). The mutant also reloads
``status_hold`` while the ring side may be copying it, so the 64-bit word
crosses into ``ring_clk`` without being held still. In hardware a capture
could mix bits of two counts, which RTL simulation cannot show.

The testbench reads the status once per run, in ``check_results``, and
nowhere else does the status reach a check: ``shift_bits`` compares
``ring_dout`` only with the bits that it shifted in. ``check_results``
starts after ``wait_done``, which ends 64 cycles after every stream is
quiet, and waits 200 cycles more before ``read_status``. The frame, drop
and write-back counts change only at frame ends, drops and the ends of
write-backs, all before the streams go quiet, and the ready bit changes
only on a set or a ring reset, which no run sends at that point. So the
status has been still for at least 264 core cycles at every capture, long
after both copies have passed the same word into ``status_ring``. A unit
trace (``make status-trace``) runs the original and the mutant side by side
with the testbench's 8 ns and 50 ns clocks at each of the 17 ring clock
phases that the testbench's seeds give. Each capture follows one count
change by 0 to 320 core cycles, with 400 still cycles between captures::

   capture 9 cycles after the change: original 0, mutant 1, status 1
   capture 31 cycles after the change: original 25, mutant 24, status 25
   status trace, seed 1: 13 of 321 captures differ, 9 to 50 cycles after the change, 0 at 264 or more
   status trace, seed 14: 19 of 321 captures differ, 18 to 43 cycles after the change, 0 at 264 or more

Every phase shows 13 to 19 differing captures, all between 9 and 50 cycles
after the change, and none later. The testbench is locked, so no run was
added to read the status while frames are processed, and mutant 109 stays a
miss.

Mutants 27 and 109 were each rerun in all eleven testbench runs with the
sign-off's build of the mutated netlist and the plusargs of each run.
Both passed every run, and with mutant 109 every run read the status word
that it expects. Mutant 0 failed all eleven runs in the same loop, so the
loop does select the mutant.

Proofs
------

.. list-table::
   :header-rows: 1

   * - mutant
     - proof
     - engine
     - result
   * - 101
     - ``mutant-proof-pass_half``
     - ``miter``, ``dprove``
     - equivalent
   * - 11
     - ``mutant-proof-multiply_count``
     - ``bmc3 -F 8``, then one-step induction over the outputs, the equal
       registers and two counter properties
     - equivalent
   * - 96
     - ``mutant-proof-tile_box``
     - as 11, with the bounds' properties
     - equivalent
   * - 100
     - ``mutant-proof-frame_parameters``
     - as 11, with the limits' properties
     - equivalent
   * - 97
     - ``collect-proof``
     - ``dprove`` on the macro pins and the bin counters, then ``scorr`` and
       ``&cec`` on every output
     - equivalent
   * - 1
     - ``cordic-mutant``, ``cordic-reach``
     - exhaustive unit run, bound of the range pass, tree programme over
       the bearing transform
     - the changed inputs are never produced
   * - 90
     - ``pose-proof``
     - ``dprove`` on the translation control, then ``scorr`` under that
       result and ``&cec`` on every output
     - equivalent
   * - 27
     - ``frame-store-proof``
     - ``&cec`` on the macro pins, ``dprove`` on the read data, ``dprove``
       on the macro model through the flip
     - equivalent in all three steps, the start contents by argument
   * - 109
     - ``status-trace``
     - unit simulation of both copies at 17 ring clock phases
     - observable, only within 50 cycles of a status change

``make -j 4 survivors`` ran the first seven proofs, the CORDIC run and the
bad inputs in 7 minutes at commit ``184ac5a`` (the slowest are the three
list builder proofs, about 400 s each), and the closing lines are in
``runs/excerpts/release11_survivors.txt``. ``cordic-reach`` joined the
target afterwards and adds about 100 s on one core. On release 1.3's RTL
the proofs of 101, 11, 96, 100, 97 and 90, their bad inputs and
``collect-trace`` were run again with ``make -j 2`` and took 10 minutes.
Every proof passed, the list builder proofs in 288 s, 336 s and 320 s, and
every bad input failed as it must. The CORDIC run and ``cordic-reach`` were
not repeated, because release 1.3 changed none of the files that they read.
``frame-store-proof`` takes 96 s, most of it in the macro model (30 s of
latch correspondence), and ``status-trace`` takes about 16 s.

For mutants 11, 96 and 100 the engines could not find unaided that a
register differs only while nothing reads it, so the proof netlist holds
both copies and asserts, besides the outputs, that every register outside
the mutated logic is equal and one to four properties of the mutated
registers. The base case and the induction step cover all assertions
together, so nothing is assumed. For mutants 90 and 97 the reference macro
is cut out of both copies and one free read word is shared. For mutant 90
this is sound because the macro's inputs come from the bin phase logic
alone, which the mutation does not reach. For mutant 97, whose mutation
drives the macro's address, a first step proves the macro's pins equal
whenever they matter (``ram_en`` always, ``ram_we`` and ``ram_addr`` when
enabled, the write word when written), so both macros see the same accesses
and return the same words.

The proof of mutant 27 has three steps. The macros of all eight banks are
cut out of both copies of ``frame_store``, keeping the memory wrapper and
its read register (``tests/mutants/frame_store_macro_cut.sv``), and each
bank's read word is one free input shared by both copies. The first step
proves that for every input every pin of the mutant's eight macros equals
the original's, except bank 7's ``A_ADDR``, which equals the original's
with bit 1 inverted. The pins depend on the ports alone, so this step is
combinational. The second step proves ``rd_data`` equal in every cycle for
any shared read words. The third step takes the kit's behavioural model of
the macro (``SRAM_1P_behavioral_bm_bist``, 512 words of 64 bits), driven as
the memory wrapper drives it with the test port off, and proves that the
model addressed through the flip returns the same word as the plain model
in every cycle, from equal start contents. The two memories and their
output registers make 65,664 latches, and latch correspondence pairs every
one of them with a latch of the other copy. These three results are
machine-checked. That the start contents may be anything is the argument
given under Causes: the pairing that the third step finds holds after every
access whatever the contents were, so any start contents of the mutant's
macro match the original's with the same words permuted.

Bad inputs
----------

Each check was seen to fail:

* ``mutant-negative-tile_scan`` (``state == BOX`` changed to ``state ==
  SCAN`` in the same place) ends in a counterexample in frame 3.
* ``mutant-negative-settings_free`` (mutant 100 with the settings hold taken
  out of the model) ends in a counterexample in frame 1.
* ``pose-proof-negative`` (``rotate_out_valid`` held at 1 on the whole net,
  so that ``cph_valid`` sees it too) ends in "Networks are NOT EQUIVALENT"
  and a trace from ``bmc3``.
* ``collect-proof-negative`` (the write-address edit that also moves the
  load of the first phase of a group) ends in a counterexample at the macro
  pins in frame 21, and ``collect-trace`` shows the difference with the
  bin index left free.
* ``cordic-mutant`` fails when no input tells the mutant apart, and the
  mutant generators stop when their RTL line changes (seen on an edited copy
  of ``corr_cordic_vector.sv``).
* ``cordic_tree.py --target 16.0`` reports a reaching row and exits 1, and
  with the halving of sums changed from floor to rounding its cross-checks
  fail and it exits 2.
* ``frame-store-proof-negative`` runs two bad inputs. Bit 1 of bank 7's
  address inverted on reads alone ends in "Networks are NOT EQUIVALENT" at
  the macro pins and a trace from ``bmc3`` in frame 0. The mutant itself,
  with the macro model's address bit stuck at 1 instead of inverted, which
  is no permutation, passes the first two steps and ends in a
  counterexample in frame 2 of the third.
* ``status-trace-negative`` runs two bad inputs. An unchanged copy of
  ``config_ring`` shows no differing capture at any phase, and the check
  exits 1. The mutant checked against a still time of 40 cycles instead of
  264 shows 3 to 6 late differences at every phase, and the check exits 3.
  On copies of the run folder the check also failed (exit 2) on a deleted
  log, an exit status of 1 and a log without its summary line.
* ``frame_store_proof.sh`` and ``status_mutant.sh`` stop when their RTL
  line changes (seen on edited copies of ``frame_store.sv`` and
  ``config_ring.sv``).

Guarantees in the testbench runs
--------------------------------

The proofs of mutants 96, 100 and 97 hold only while the rest of the block
behaves as their models say. ``make guarantees`` checks those models against
the block itself. Two checkers (``scripts/guarantees.sv``) are bound into the
tile sequencer and the phase correlator while the testbench runs unchanged,
and each of the assertions below reports by name. The first four check the
list builder's model of mutants 96 and 100, and ``bins_in_turn`` checks the
bin count of mutant 97. Together the first four keep the settings still from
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

All eleven runs of the testbench were checked, with the plusargs of the
design description and an 8 ns clock. No assertion fired. The simulator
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
no whole pass. With ``CHECK_SECONDS=1`` it failed on the 10 of the 16 runs
that timed out. On copies of the run folder it failed once for each of these:
the workload log replaced by a probe log (an assertion in a normal run), a
probe log replaced by a normal log (a probe that does not fire), a deleted
log, and an exit status of 124 or 1. CI runs ``make guarantees``.

The mutants in the whole sign-off
---------------------------------

The testbench gained ``test=edges`` in this release, for the map's edges on
both axes, the inner range and a beat with first and last flags together,
which no run reached. It catches no further mutant of the draw, which is
expected, since the seven that survive change no output. The whole sign-off
of run35 (``make signoff`` in a clean clone of ``a9cdc4c``) gave the same
figures in both revisions:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run34)
     - release 1.1 (run35)
   * - mutants over all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants in control logic
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - survivors proved to change no output
     - none
     - 7 of 7
   * - lines, branches
     - 99.51%, 98.50%
     - 99.62%, 99.19%
   * - testbench runs, on RTL and both netlists
     - 10
     - 11

Each survivor was then rerun with the command that its log keeps in run35's
mutant check, once for every one of the eleven runs, and each passed all
eleven, as the proofs say it must. The same loop on mutant 0, which the draw
catches, failed all eleven runs, so the loop does select the mutant.
