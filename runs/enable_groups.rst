Enable groups of release 1.2
============================

Release 1.2 clocks six units through clock gates: the frame ingest
(``u_ingest_gate`` on ``ingest_enable``), the spectrum units (``u_spectrum_gate``
on ``spectrum_enable``) and each of the four warp lanes (``g_lane[*].u_lane_gate``
on ``task_valid || lane_busy || row_done``). Every other register runs on the
free clock ``clk``, and the configuration ring on ``ring_clk``. Inside these
units most registers that hold their value still do so through a multiplexer
that feeds the register's own output back to its D input. This record counts
those registers in release 1.2's synthesized netlist, groups them by unit and
enable, and gives the cell area that a clock gate on each group would remove.

Method
------

The synthesized netlist of release 1.2 (run41, 129,231 cells, 18,233
``sg13g2_dfrbpq`` registers) was read with the cell functions and areas of the
typical Liberty, ``sg13g2_stdcell_typ_1p20V_25C``. Synthesis maps the hold
multiplexers into ``a22oi``, ``o21ai``, ``nand`` and inverter forms (the netlist
holds only 22 ``mux2`` cells), so they are found by function. For each register
the logic cone of D is cut at one to six gate levels, with buffers and
inverters passed freely. A cut expands the gates on a path to the register's
own Q and the gates that reconverge with other leaves of the cut, so that an
enable which also steers the data side becomes one leaf. A cut holds at most
12 leaves, and its truth table is taken by bit-parallel evaluation.

A register is behind a hold multiplexer when, for every assignment of the other
leaves, D either equals Q or does not depend on Q, and both cases occur. The
assignments that load form the enable. An assignment that passes Q inverted
marks a counter or toggle, which is not counted. Of the cuts that show a hold,
the one with the fewest enable nets is kept, and of equal ones the deepest,
because a shallow cut can stop at a gate that mixes the enable with data.
Enables that synthesis copied for fan-out are merged by comparing their
functions over the registers and ports behind them, up to six levels and 14
inputs.

The hold cells of a register are the gates and inverters on its Q-to-D path
that drive nothing outside its own cone, and their area is the Liberty area.
The enable tree is taken from the final layout of run41: every buffer and
inverter below the enable net, listed by the buffer script of the area table
on ``6_final.odb``. Each of them is weighted by the share of its end loads that
are the group's own hold gates. The enable source is traced back through logic
to registers, ports and macro pins, and its depth is the largest number of
gate levels on that trace.

The enable activity was counted by a checker bound into the top during the
testbench's workload run (``+test=workload``, seed 1, RTL of release 1.2). At
each rising edge of ``clk`` it samples each unit gate's enable and the group's
enable, and it counts ``u_config_ring.load`` on ``ring_clk``. The run passed
(``BENCH PASS``, three frames, frame period 22,589 cycles) and counted 65,165
cycles of ``clk`` and 10,425 of ``ring_clk`` after reset. The lane gates were
open in 51.5 % of the cycles and the spectrum gate in 96.9 %. Activity is
given for every group of 16 or more registers whose enable has an RTL name.

Two checks guard the method. A small netlist with two hold registers on one
enable (an ``a22oi`` form and a ``nand`` form) and a two-bit free-running
counter must give exactly one group of two registers, and a copy with the
second register's feedback inverted must give one register. The activity step
must refuse a log with one count missing.

Results
-------

Of the 18,233 registers, 9,930 are behind a hold multiplexer, in 1,408 groups.
Their hold cells take 159,017 µm² and their share of the enable trees 20,786
µm². Another 377 registers hold only in toggle form (enabled counters such as
``u_frame_ingest.frame_count`` and ``u_fft_engine.u_control.out_count``, and
state registers), and 7,926 have no hold. The netlist's own register names
agree: 9,898 of the 10,149 registers named ``$_DFFE_`` were found, and 32
found registers carry other names. The groups agree with the RTL survey of
enable registers (``opt_dff`` on the RTL): ``advance`` holds 414 to 416
registers in each lane against 417 in the RTL, the ring's settings and holding
registers 168 to 176 against 176, ``stream_read`` 128 and each ``lane_read``
64, as in the RTL.

The 170 groups of 16 or more registers hold 8,128 registers. The table lists
them by register family, with a lane's four copies and a family's groups in
one row. Activity is the fraction of all cycles of the group's clock in which
the unit gate is open and the enable low, which a gate would save, and in which
it is open and the enable high. Enables without an RTL name are nets of the
synthesized netlist, and the source column gives the largest depth over the
row's groups.

.. list-table::
   :header-rows: 1

   * - registers (groups)
     - unit
     - registers
     - enable
     - clock
     - hold cells, µm²
     - enable tree, µm²
     - enable source
     - open, enable low
     - open, enable high
     - gating
   * - 1,661 (4)
     - ``g_lane[*].u_warp_lane``
     - coordinate pipeline (``u_scale``, ``u_cordic``)
     - ``advance``
     - ``g_lane[*].u_lane_gate``
     - 26,290
     - 4,066
     - registers, 1 level
     - 0.138
     - 0.378
     - qualifies
   * - 1,024 (16)
     - ``g_lane[*].u_warp_lane``
     - ``held_data``
     - ``return_pending[3][s]``
     - ``g_lane[*].u_lane_gate``
     - 16,683
     - 2,342
     - a register output
     - 0.456
     - 0.059
     - qualifies
   * - 720 (45)
     - ``g_lane[*].u_warp_lane``
     - ``word_buffer``
     - ``(no RTL name)``
     - ``g_lane[*].u_lane_gate``
     - 11,953
     - 1,070
     - registers, 3-5 levels
     - 
     - 
     - qualifies
   * - 512 (16)
     - ``u_fft_engine``
     - ``u_pairs.first``
     - ``(no RTL name)``
     - ``u_spectrum_gate``
     - 8,432
     - 1,243
     - registers, 11-13 levels
     - 
     - 
     - no, enable 11-13 levels deep
   * - 497 (4)
     - ``u_map_dma_port``
     - ``queue_entry``
     - ``(no RTL name)``
     - ``clk``
     - 8,161
     - 1,093
     - ports and registers, 7-8 levels
     - 
     - 
     - no, enable from a port
   * - 278 (8)
     - ``g_lane[*].u_warp_lane``
     - ``waiting``
     - ``(no RTL name)``
     - ``g_lane[*].u_lane_gate``
     - 4,521
     - 599
     - registers, 3 levels
     - 
     - 
     - qualifies
   * - 256 (4)
     - ``u_tile_cache``
     - ``crsp_data``
     - ``lane_read[1][l]``
     - ``clk``
     - 3,260
     - 591
     - a register output
     - 0.906
     - 0.094
     - qualifies
   * - 255 (8)
     - ``u_fft_engine``
     - ``u_pairs.second``
     - ``(no RTL name)``
     - ``u_spectrum_gate``
     - 4,218
     - 638
     - registers, 13 levels
     - 
     - 
     - no, enable 13 levels deep
   * - 234 (8)
     - ``g_lane[*].u_warp_lane``
     - ``queue_tile_x``
     - ``(no RTL name)``
     - ``g_lane[*].u_lane_gate``
     - 3,874
     - 514
     - registers, 10-11 levels
     - 
     - 
     - no, enable 10-11 levels deep
   * - 176 (1)
     - ``u_config_ring``
     - ``shift_register``
     - ``logic at rtl/config_ring.sv:97``
     - ``ring_clk``
     - 3,008
     - 133
     - ports, 1 level
     - 
     - 
     - no, ring domain
   * - 176 (8)
     - ``u_tile_sequencer``
     - ``slot_index``
     - ``(no RTL name)``
     - ``clk``
     - 2,861
     - 397
     - registers, 10 levels
     - 
     - 
     - no, enable 10 levels deep
   * - 170 (1)
     - ``u_config_ring``
     - ``holding``
     - ``load``
     - ``ring_clk``
     - 2,760
     - 399
     - ports and registers, 2 levels
     - 1.000
     - 0.000
     - no, ring domain
   * - 169 (1)
     - ``u_config_ring``
     - ``settings_pending``
     - ``logic at rtl/config_ring.sv:160``
     - ``clk``
     - 2,789
     - 390
     - registers, 2 levels
     - 
     - 
     - qualifies
   * - 168 (1)
     - ``u_config_ring``
     - ``settings_active``
     - ``u_frame_ingest.frame_start``
     - ``clk``
     - 2,694
     - 420
     - a register output
     - 1.000
     - 0.000
     - qualifies
   * - 152 (1)
     - ``u_map_dma_port``
     - ``input_buffer.spare``
     - ``logic at rtl/map_skid_buffer.sv:50``
     - ``clk``
     - 2,470
     - 367
     - ports and registers, 18 levels
     - 
     - 
     - no, captures an input beat as it is accepted
   * - 144 (2)
     - ``u_map_dma_port``
     - ``input_buffer.out_data``
     - ``logic at rtl/map_skid_buffer.sv:50``
     - ``clk``
     - 2,350
     - 0
     - registers, 16-17 levels
     - 
     - 
     - no, captures an input beat as it is accepted
   * - 128 (1)
     - ``u_tile_cache``
     - ``sout_rsp_data``
     - ``stream_read[1]``
     - ``clk``
     - 2,092
     - 279
     - a register output
     - 0.811
     - 0.189
     - qualifies
   * - 77 (1)
     - ``u_tile_sequencer``
     - ``list_builder.cw_sum``
     - ``logic at rtl/tile_list_builder.sv:248``
     - ``clk``
     - 1,083
     - 134
     - registers, 13 levels
     - 
     - 
     - no, enable 13 levels deep
   * - 66 (1)
     - ``u_frame_ingest``
     - ``head_data``
     - ``logic at rtl/frame_ingest.sv:109``
     - ``u_ingest_gate``
     - 1,081
     - 129
     - registers, 4 levels
     - 
     - 
     - no, captures an input beat as it is accepted
   * - 65 (1)
     - ``u_frame_ingest``
     - ``skid_data``
     - ``logic at rtl/frame_ingest.sv:109``
     - ``u_ingest_gate``
     - 1,055
     - 0
     - ports and registers, 6 levels
     - 
     - 
     - no, captures an input beat as it is accepted
   * - 64 (1)
     - ``u_config_ring``
     - ``status_ring``
     - ``logic at rtl/config_ring.sv:147``
     - ``ring_clk``
     - 1,043
     - 196
     - registers, 1 level
     - 
     - 
     - no, ring domain
   * - 64 (1)
     - ``u_config_ring``
     - ``status_hold``
     - ``logic at rtl/config_ring.sv:188``
     - ``clk``
     - 945
     - 120
     - registers, 1 level
     - 
     - 
     - qualifies
   * - 64 (1)
     - ``u_frame_ingest``
     - ``row_sum``
     - ``(no RTL name)``
     - ``u_ingest_gate``
     - 1,020
     - 137
     - registers, 4 levels
     - 
     - 
     - qualifies
   * - 64 (1)
     - ``u_phase_correlator``
     - ``reference_word_q``
     - ``read_pending_q[1]``
     - ``u_spectrum_gate``
     - 1,039
     - 129
     - a register output
     - 0.954
     - 0.016
     - qualifies
   * - 64 (1)
     - ``u_pose_port``
     - ``buffer.out_data``
     - ``logic at rtl/map_skid_buffer.sv:50``
     - ``clk``
     - 1,043
     - 126
     - ports and registers, 1 level
     - 
     - 
     - no, enable from a port
   * - 64 (1)
     - ``u_tile_sequencer``
     - ``warp_pos_x``
     - ``list_builder.start``
     - ``clk``
     - 1,035
     - 155
     - registers, 1 level
     - 1.000
     - 0.000
     - qualifies
   * - 63 (1)
     - ``u_pose_port``
     - ``buffer.spare``
     - ``logic at rtl/map_skid_buffer.sv:50``
     - ``clk``
     - 1,025
     - 118
     - ports and registers, 3 levels
     - 
     - 
     - no, enable from a port
   * - 50 (1)
     - ``u_phase_correlator``
     - ``u_refine.difference_q``
     - ``logic at rtl/corr_refine.sv:49``
     - ``u_spectrum_gate``
     - 786
     - 98
     - registers, 1 level
     - 
     - 
     - qualifies
   * - 48 (3)
     - ``u_phase_correlator``
     - ``u_peak.value_q``
     - ``(no RTL name)``
     - ``u_spectrum_gate``
     - 782
     - 87
     - registers, 6 levels
     - 
     - 
     - no, enable 6 levels deep
   * - 44 (1)
     - ``u_tile_sequencer``
     - ``list_builder.tile_x_first``
     - ``logic at rtl/tile_list_builder.sv:57``
     - ``clk``
     - 595
     - 101
     - registers, 2 levels
     - 
     - 
     - qualifies
   * - 40 (1)
     - ``u_tile_sequencer``
     - ``list_builder.edge_half``
     - ``logic at rtl/tile_list_builder.sv:34``
     - ``clk``
     - 628
     - 82
     - registers, 4 levels
     - 
     - 
     - qualifies
   * - 38 (1)
     - ``u_phase_correlator``
     - ``u_pose.u_multiply_a.high_q``
     - ``u_multiply_a.busy_q``
     - ``u_spectrum_gate``
     - 609
     - 78
     - registers, 3 levels
     - 0.968
     - 0.001
     - qualifies
   * - 37 (1)
     - ``u_phase_correlator``
     - ``u_pose.u_multiply_b.high_q``
     - ``u_multiply_b.busy_q``
     - ``u_spectrum_gate``
     - 557
     - 67
     - registers, 3 levels
     - 0.968
     - 0.001
     - qualifies
   * - 36 (1)
     - ``u_phase_correlator``
     - ``u_pose.cos_q``
     - ``rotate_valid``
     - ``u_spectrum_gate``
     - 570
     - 67
     - registers, 1 level
     - 0.969
     - 0.000
     - qualifies
   * - 36 (1)
     - ``u_tile_sequencer``
     - ``list_builder.cw_cos``
     - ``logic at rtl/tile_list_builder.sv:88``
     - ``clk``
     - 592
     - 54
     - registers, 2 levels
     - 
     - 
     - qualifies
   * - 32 (1)
     - ``u_tile_sequencer``
     - ``list_builder.near_budget``
     - ``logic at rtl/tile_list_builder.sv:305``
     - ``clk``
     - 539
     - 62
     - registers, 4 levels
     - 
     - 
     - qualifies
   * - 32 (2)
     - ``u_phase_correlator``
     - ``collect_q``
     - ``logic at rtl/phase_correlator.sv:167``
     - ``u_spectrum_gate``
     - 518
     - 74
     - registers, 2-3 levels
     - 
     - 
     - qualifies
   * - 32 (2)
     - ``u_phase_correlator``
     - ``u_peak.value_q``
     - ``(no RTL name)``
     - ``u_spectrum_gate``
     - 522
     - 61
     - registers, 4-5 levels
     - 
     - 
     - qualifies
   * - 27 (1)
     - ``u_phase_correlator``
     - ``u_peak.best_q``
     - ``logic at rtl/corr_peak.sv:82``
     - ``u_spectrum_gate``
     - 366
     - 60
     - registers, 16 levels
     - 
     - 
     - no, enable 16 levels deep
   * - 25 (1)
     - ``u_phase_correlator``
     - ``collect_q``
     - ``(no RTL name)``
     - ``u_spectrum_gate``
     - 400
     - 52
     - registers, 3 levels
     - 
     - 
     - qualifies
   * - 25 (1)
     - ``u_tile_sequencer``
     - ``list_builder.near_value``
     - ``logic at rtl/tile_list_builder.sv:305``
     - ``clk``
     - 405
     - 51
     - registers, 4 levels
     - 
     - 
     - qualifies
   * - 24 (1)
     - ``u_tile_sequencer``
     - ``list_builder.rotation.x``
     - ``logic at rtl/tile_rotation.sv:66``
     - ``clk``
     - 278
     - 47
     - registers, 4 levels
     - 
     - 
     - qualifies
   * - 22 (1)
     - ``u_map_dma_port``
     - ``request_tile``
     - ``!u_map_dma_port.tile_req_tvalid``
     - ``clk``
     - 358
     - 46
     - a register output
     - 0.001
     - 0.999
     - qualifies
   * - 22 (1)
     - ``u_phase_correlator``
     - ``u_pose.move_q``
     - ``logic at rtl/corr_pose.sv:100``
     - ``u_spectrum_gate``
     - 358
     - 37
     - registers, 1 level
     - 
     - 
     - qualifies
   * - 21 (1)
     - ``u_phase_correlator``
     - ``u_pose.u_multiply_b.a_q``
     - ``start_b``
     - ``u_spectrum_gate``
     - 335
     - 53
     - registers, 2 levels
     - 0.969
     - 0.000
     - qualifies
   * - 21 (1)
     - ``u_phase_correlator``
     - ``u_pose.u_multiply_a.a_q``
     - ``start_a``
     - ``u_spectrum_gate``
     - 343
     - 49
     - registers, 2 levels
     - 0.969
     - 0.000
     - qualifies
   * - 20 (1)
     - ``u_phase_correlator``
     - ``u_pose.heading_q``
     - ``logic at rtl/corr_pose.sv:145``
     - ``u_spectrum_gate``
     - 395
     - 19
     - registers, 5 levels
     - 
     - 
     - qualifies
   * - 19 (1)
     - ``u_phase_correlator``
     - ``u_refine.divisor_q``
     - ``logic at rtl/corr_refine.sv:49``
     - ``u_spectrum_gate``
     - 293
     - 41
     - registers, 2 levels
     - 
     - 
     - qualifies
   * - 18 (1)
     - ``u_phase_correlator``
     - ``u_refine.divisor_magnitude_q``
     - ``logic at rtl/corr_refine.sv:49``
     - ``u_spectrum_gate``
     - 272
     - 35
     - registers, 2 levels
     - 
     - 
     - qualifies
   * - 18 (1)
     - ``u_phase_correlator``
     - ``u_refine.remainder_q``
     - ``logic at rtl/corr_refine.sv:49``
     - ``u_spectrum_gate``
     - 281
     - 27
     - registers, 1 level
     - 
     - 
     - qualifies
   * - 18 (1)
     - ``u_tile_sequencer``
     - ``list_builder.far_budget``
     - ``logic at rtl/tile_list_builder.sv:305``
     - ``clk``
     - 292
     - 27
     - registers, 4 levels
     - 
     - 
     - qualifies
   * - 16 (1)
     - ``u_phase_correlator``
     - ``u_pose.heading_next_q``
     - ``logic at rtl/corr_pose.sv:100``
     - ``u_spectrum_gate``
     - 214
     - 26
     - registers, 1 level
     - 
     - 
     - qualifies
   * - 16 (1)
     - ``u_phase_correlator``
     - ``first_even_q``
     - ``logic at rtl/phase_correlator.sv:167``
     - ``u_spectrum_gate``
     - 263
     - 32
     - registers, 2 levels
     - 
     - 
     - qualifies
   * - 16 (1)
     - ``u_phase_correlator``
     - ``first_odd_q``
     - ``logic at rtl/phase_correlator.sv:167``
     - ``u_spectrum_gate``
     - 261
     - 25
     - registers, 2 levels
     - 
     - 
     - qualifies


Gating
------

A group qualifies for a clock gate when it has 16 or more registers and none of
these rules excludes it:

* synchronizers, reset synchronizers, the ring domain (``ring_clk``) and SRAM
  clocks are never gated,
* a register that must capture an input beat in the cycle it is accepted is
  never gated (the head and skid buffers of ``u_frame_ingest``, and the input
  skid buffer of ``u_map_dma_port``, which accepts the map's beats the same way),
* the enable must come from registers through at most five levels of logic, never
  from a port, an SRAM output or a grant of the same cycle.

The source trace found no SRAM output among the enables of 16 or more
registers. The only same-cycle handshake among the qualifying groups is
``u_tile_sequencer.start`` (``warp_start && !warp_busy``), whose inputs are
both registers, so it is kept. The tile cache's ``lane_read`` and
``stream_read`` are the crossbar grant delayed by two registers, and
``return_pending[3]`` is the lane's slot grant delayed by three, so those
enables are registers too.

.. list-table::
   :header-rows: 1

   * - excluded
     - groups
     - registers
     - hold cells and enable tree, µm²
   * - enable deeper than five levels (``u_fft_engine`` pair buffers, the lanes' task queues, ``slot_index``, the list builder's sums, the peak search)
     - 45
     - 1,329
     - 24,690
   * - enable from a port (``u_map_dma_port`` queue, ``u_pose_port`` skid buffer)
     - 6
     - 624
     - 11,566
   * - captures an input beat as it is accepted
     - 5
     - 427
     - 7,453
   * - ring domain
     - 3
     - 410
     - 7,538

The qualifying groups are:

.. list-table::
   :header-rows: 1

   * - groups
     - registers
     - hold cells, µm²
     - enable tree share, µm²
   * - all 111 qualifying groups
     - 5,338
     - 84,985
     - 11,611
   * - the 34 of them with a measured enable
     - 3,540
     - 55,867
     - 8,343

The removable area of the qualifying groups is 96,596 µm², hold cells and
enable trees together. A gate cell (``sg13g2_slgcp_1``, 30.84 µm²) for each
group adds 3,424 µm², which leaves 93,172 µm². The lane pipelines carry most
of it: 73 groups and 3,683 registers in the four lanes, with 59,446 µm² of
hold cells and 8,077 µm² of enable tree.

By activity, the ring settings (``frame_start``), the sequencer's pose
(``start``) and the correlator's pose and multiplier registers load in at most
0.2 % of the cycles, so a gate there saves nearly every cycle. The lanes'
``held_data`` load in 6 %, the tile cache's read data in 9 to 19 % and
``advance`` in 38 % of the cycles. The map
request register (``request_tile``, enable ``!tile_req_tvalid``) qualifies but
loads in 99.9 % of the cycles, so its gate would save area only.

Open points
-----------

* Hold-cell area comes from the synthesized netlist. The layout's repair later
  resized and remapped some of these cells, which is not followed.
* A gate also needs its enable at the gate cell before the clock edge, and
  the clock tree does not balance the gate against the registers it feeds.
  The slack of the enables was not checked.
* Activity comes from one workload run of seed 1. Groups whose enable has no RTL
  name (the lanes' ``word_buffer`` and ``waiting``, ``row_sum``, the ring's
  settings transfer and the list builder's registers) were not measured.
* 1,238 groups of fewer than 16 registers (1,802 registers, 28,420 µm² of
  hold cells) were not judged.
* The depth limit of five levels is a choice. 28 of the lanes' 45
  ``word_buffer`` groups sit at exactly five levels.

The record is made by ``make enable-groups`` with ``BUILD`` set to the folder
of release 1.2's layout, ``ENABLE_SOURCES`` to its RTL and testbench,
``ENABLE_SURVEY`` to the RTL survey, and ``THREADS=2``. It runs the small
netlist checks, the workload run with the checker (``make enable-activity``,
about 20 s), the buffer list of the final layout, and the analysis (about 25 s).
