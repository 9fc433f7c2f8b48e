Closing runs of the base and the late change
============================================

Run29 was built by ``make final`` in a clean clone of commit ``85bbd21`` on
eight threads (about 16 minutes to the final layout), and the whole
``signoff`` of ``pollino_mos`` ran on it with ``--record``
(``runs/signoff.csv``; excerpt in ``runs/excerpts/run29_signoff.txt``). It
reproduced run28 exactly: the final timing of the flow read +0.026 ns of
setup and +0.097 ns of hold, and sign-off read +0.0267 ns and +0.0972 ns, so
flow and sign-off now agree within 1 ps (:doc:`timing_gap`).

The run ended in SIGNOFF FAIL: 25 checks passed, among them rtl (7 of 7 with
every register paired, :doc:`rtl_pairing`), equiv, gatesim, crossings,
slack, routing, antenna, ir (0.18%, 2.2 mV), power (134.4 mW), lvs and
goals, and three failed::

   FAIL  electrical   12 of 19 items passed
           fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer52912/A 1.325 ns (at most 1.2)
           fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_frame_store.g_bank[3].u_sram.u_macro/A_DIN[7] 0.4706 ns (at most 0.38)
           fail port_buffers: 3 ports meet logic with no buffer or pad between: frame_tdata[32], frame_tdata[48], frame_tvalid
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 316.73 ps (at most 150), g_lane[3].u_warp_lane.held_data[2][30]$_DFFE_PP_/CLK; 10 of 18233 pins over
   FAIL  drc          3 of 4 items passed
           fail rule/NW.b: 42 ... at (894.72, 862.46), (894.72, 1300.94) ...

Causes and fixes, all in the route repair (``flow/route_repair.tcl``,
commit ``d334a91``):

* Slew: the repair ran one round on estimated wires for what it changed, and
  its new wires detoured. It now runs twice, the second round on the first
  round's extracted parasitics, which has the fast corner's SRAM limit of
  0.38 ns in view too.
* Port buffers: the placement repair had folded three input buffers into
  logic. The route repair puts a buffer back on each switching input port
  whose net reaches logic.
* Clock slew: a register at channel 2/3's mouth stood 440 um from its leaf
  inverter. Buffering long clock wires (``repair_clock_nets`` at 200 and
  400 um) moved the clock at 67 to 171 leaf nets and broke hold at 1,406 to
  2,876 endpoints, so it was dropped; leaf drivers whose registers spread
  over 300 um get their strongest size instead (3 drivers).
* NW.b: the register bands' one-row blockages end off the site grid at the
  channels' east ends, and no filler takes a site that a blockage cuts. The
  route repair drops those blockages before fill, since only fill is placed
  after it.

Run30 is run29's database with make rerun from the route repair on, after
``d334a91`` (the stages before it are unchanged, by content). Its final
timing reads +0.044 ns of setup (func, slow) and +0.097 ns of hold (fast),
with the worst slew at the slow corner exactly at its 1.2 ns limit
(``runs/excerpts/run30_final_timing.txt``). Its whole sign-off run (the files of
``d334a91``, ``--record``, ``runs/excerpts/run30_signoff.txt``) ended in
SIGNOFF FAIL with 26 checks passed, drc among them (the NWell gaps are
gone), and two failed::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer52912/A 1.201 ns (at most 1.2)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 288.41 ps (at most 150), u_bank_crossbar.lane_ret_data[947]$_DFF_P_/CLK; 7 of 18233 pins over

The port buffers and the SRAM inputs' slews at the typical and fast corners
pass. The remaining slew pin is 1 ps over, and the route repair now keeps 5%
of the limits in hand (``aa50a2d``, not yet run). The clock-pin slew is
smaller and at fewer pins than in run29, but the upsizing of far leaf
drivers reached only three of them; both stand in ``signoff/pending``. The
late change was built on run30 (``make eco``), and its whole sign-off was to
follow the base's run; neither result is in this record.

The late change on run29 (``make eco`` in the same clone, about 8 minutes on
four threads) added 311 cells and resized 4, 0.21% of the 150,587 base
instances, with no hold buffer, since no endpoint misses hold at 60 ps
(``runs/excerpts/run29_eco_changes.txt``). A first version moved one resized
base cell 104 um in legalization, which the frozen check failed; the script
now gives such a cell back its size and place. Its whole sign-off has not
run.

The CI command (``make ci``) passed from a clean clone of commit ``cb45ff2``
in 1,756 s, alongside run29's sign-off on the same machine.

The late change's whole sign-off on run30 was cut off when its machine was
replaced; before that it had failed electrical (6 pins over 0.8 ns, worst
``load_slew66898/A`` at 1.101 ns), slack (setup -0.0093 ns, func, slow, one
endpoint) and clocks (the base's clock pins), and its log is not kept.

Run34: both revisions signed off
--------------------------------

Run34 is ``make signoff`` in a clean clone of commit ``92f84c9``, after the
clock-window fix and the late change in rounds (:doc:`clock_window`,
:doc:`eco_run`). It reproduced run32 exactly (the routed DEFs of both are
byte-identical) and took 85 minutes. Both whole ``signoff`` runs were made
with ``--record`` (``runs/signoff.csv``) and ended in SIGNOFF PASS::

   SIGNOFF PASS pollino_mos: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pollino_mos_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's home, where the
locked limits are not beside it; the lock check passes in the project's own
checkout (``signoff lock``). The check lines are in
``runs/excerpts/run34_signoff.txt`` and ``run34_eco_signoff.txt``, the slack,
clock, slew and IR items in ``run34_timing.txt`` and ``run34_eco_timing.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pollino_mos``
     - ``pollino_mos_eco``
   * - setup, func, slow corner
     - +0.0505 ns
     - +0.0732 ns
   * - hold, fast corner (40 ps, 60 ps)
     - +0.0692 ns
     - +0.0434 ns
   * - worst core-net slew, slow corner
     - 1.085 ns (limit 1.2)
     - 0.775 ns (limit 0.8)
   * - clock-pin slew, typical corner
     - 71.9 ps
     - 72.0 ps
   * - IR drop, power
     - 0.197%, 134.8 mW
     - 0.197%, 134.9 mW
   * - placed cells, utilization
     - 151,612, 67.6%
     - 153,187, 67.7%
   * - cells added, resized, moved
     -
     - 1,574, 7, 0 (1.04%)

The flow's final timing on run34 read +0.037 ns of setup (func, slow) and
+0.069 ns of hold (fast), 13 ps and under 1 ps from sign-off's. The project's
own checks passed after each run: route checks (0 router violations, 0
unrouted nets), scan shift on 17 of 17 chains in both netlists, four-state
(12 of 12), latency (4 cycles), utilization (67.6% and 67.7%, reported), hold
buffers (0%).

Release runs
------------

On the same two layouts, ``signoff run --release`` of each configuration
(``--out`` of its own) ended in SIGNOFF PASS: ``pollino_mos`` with 29 checks
passed, the record among them (every main figure within 2% of
``runs/signoff.csv``), in 31 minutes, and ``pollino_mos_eco`` with 30, in 33
minutes (``runs/excerpts/run34_release.txt``, ``run34_eco_release.txt``).

Run35: release 1.1
------------------

Run35 is ``make signoff`` in a clean clone of commit ``a9cdc4c`` made beside
the project's checkout, so that the sign-off's lock check compares the
locked limits (82 minutes, eight threads). Between run34 and this commit only
the testbench (the run ``test=edges``), the case generator, the pending list,
the utilization checks and documents changed, so the flow rebuilt run34's
layouts bit for bit: the final DEF and netlist are identical to those that
``make final`` gave on this machine at ``f005ca4``, and the late change
repeated its rounds (610, 76, 15, 2 and 0 slew violations at their starts).
The committed pictures therefore show run35 as well.

Both whole runs with ``--record`` ended in SIGNOFF PASS, ``pollino_mos`` with
29 checks passed and ``pollino_mos_eco`` with 30, the lock check among them,
and wrote the same figures into ``runs/signoff.csv`` as run34
(``runs/excerpts/run35_signoff.txt``, ``run35_eco_signoff.txt``). The bench
and gatesim checks ran eleven runs, ``test=edges`` included, on the RTL and
on both netlists of each revision. The project's own checks passed after each
run: route checks (0 router violations), scan shift (17 of 17 chains on both
netlists), four-state (12 of 12), latency (4 cycles), hold buffers (0%), and
the utilization script, which now reports 67.6% and 67.7% as misses that are
pending.

On the same layouts, ``signoff run --release`` of each configuration (``--out``
of its own) ended in SIGNOFF PASS: ``pollino_mos`` with 30 checks passed,
lock and record among them, in 30 minutes, and ``pollino_mos_eco``
with 31, lock, frozen and record among them, in 32 minutes (``runs/excerpts/run35_release.txt``,
``run35_eco_release.txt``).

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone of
``114da1c`` in 1,198 s with an empty ``HOME``, through the lock, design,
bench, coverage and mutant checks, ``make survivors``, the layout to the
final database, the early check, the floorplan and utilization checks, the
route checks and both equivalence proofs.

Run41: release 1.2
------------------

Run41 is ``make signoff`` in a clean clone of commit ``52d6b64`` made beside
the project's checkout (82 minutes, eight threads, the late change at four).
It rebuilt run39's layouts byte for byte: the routed and final DEFs of the
base and the final DEF of the late change equal those of the checkout's own
build, and the late change repeated its rounds (635, 1 and 0 slew violations
at their starts, :doc:`eco_recovered_base`). The committed pictures show
run41.

Both whole runs with ``--record`` ended in SIGNOFF PASS, ``pollino_mos`` with
29 checks passed and ``pollino_mos_eco`` with 30, the lock check among them,
and wrote their figures into ``runs/signoff.csv``
(``runs/excerpts/run41_signoff.txt``, ``run41_eco_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - late change
   * - setup (func, slow)
     - +0.0807 ns
     - +0.1817 ns
   * - hold (fast)
     - +0.0332 ns at 40 ps
     - +0.0318 ns at 60 ps
   * - worst core-net transition (slow)
     - 1.093 ns of 1.2
     - 0.641 ns of 0.8
   * - cell area, utilization
     - 2.362 mm2, 67.2%
     - 2.375 mm2, 67.4%
   * - power on the workload, IR drop
     - 136.9 mW, 0.206%
     - 137.0 mW, 0.206%

The project's own checks passed after each run: route checks (0 router
violations, no unrouted net), scan shift (17 of 17 chains on both netlists),
four-state (12 of 12), latency (4 cycles), hold buffers (38 cells, 0.012%),
and the utilization script, which reports the base's 67.2% as a pending miss
and judges the late change by its base, with 1.05% more cells.

On the same layouts, ``signoff run --release`` of each configuration (``--out``
of its own) ended in SIGNOFF PASS: ``pollino_mos`` with 30 checks passed,
lock and record among them, in 35 minutes, and ``pollino_mos_eco`` with 31,
lock, frozen and record among them, in 31 minutes
(``runs/excerpts/run41_release.txt``, ``run41_eco_release.txt``). The record
check compared every main figure with ``runs/signoff.csv`` as run41 wrote it.

CI (``.ci/run``, which calls ``make ci``) passed from a clean clone of
``e146add`` in 1,277 s with an empty ``HOME``, through the lock, design,
bench, coverage and mutant checks, the four-state, latency and guarantee
checks, ``make survivors``, the layout to the final database, the early
check, the floorplan check (66.4% after placement, pending) and the
utilization script, the route checks and both equivalence proofs.
