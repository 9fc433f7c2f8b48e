Pollino-MOS integration notes
=============================

``pollino_mos`` is delivered as one hard block in IHP SG13G2 with two clocks,
two resets and its own power grid. The RTL was frozen at commit ``8c1fca7``
and changed after the freeze for the sign-off rtl check's register pairing
(``00021b4``) and, in release 1.3, for register clock gating (``d016bc7``
and ``cfd0236``; :doc:`specification`, Register clock gating), which is
cycle for cycle the same at the ports. Commits ``7d87a85`` and ``c97abfe``
changed it again to mend three faults at the ports: a ring update deferred by
a core reset could deliver a set that the host never sent, ``frame_tready``
stayed 1 after a frame without tlast while the core did not admit frames,
and a core reset could change the status word while the ring captured it.
Commit ``e1131d5`` changed it once more so that the ring sees every core
reset: a run of core resets, each starting and ending between two
``ring_clk`` edges, could still make a deferred ring update deliver a set
that the host never sent. Commit ``2ab0d87`` changed it again so that the
watch reaches the ring's settings logic only through two ``ring_clk``
stages: a core reset asserted shortly before a ``ring_clk`` edge reached
the ring's registers at different times, and a deferred update was lost or
delivered a mix of two sets. Commit ``8ba30e8`` opens every clock gate while
the core's reset is asserted, so that registers behind a closed gate take
their reset value in simulation from any start state, as the asynchronous
reset gives them in silicon. Commit ``1d19e3a`` moves the status counters
into ``status_counters``, which a core reset clears only at a ``clk`` edge
through a synchronizer: the core's status copy, which a core reset does not
clear, took the counters straight from registers that the reset clears
between clock edges, so a copy loaded just after a core reset could mix old
and cleared bits.
Two revisions of the layout are delivered, both built and checked by the
``signoff`` command from one ``make signoff``: of commit ``92f84c9`` (run34)
for releases 1.0 and 1.1, of commit ``52d6b64`` (run41) for release 1.2, of
run46 (layout inputs of ``cfd0236``) for release 1.3, of run52 (commit
``980707a``, layout inputs of ``fc50fa3``) for release 1.3.1, of run56
(commit ``04c3d23``) for release 1.4, of run57 (commit ``4240274``) for
release 1.5, of run59 (commit ``21fc341``) for release 1.6, and of run61
(commit ``0b3531c``) for release 1.7, the layout of the RTL of ``1d19e3a``
with the same outline, pins and macros. Every release up to 1.5 ended
SIGNOFF PASS. Releases 1.6 and 1.7 end SIGNOFF OPEN on one listed item, the
mutant check's control draw, whose reason is a limit of that check's proof
(README, What is open), and SIGNOFF FAIL on it under ``--release``, which
takes no listed item. They pass every other check.
The base revision is the layout of that RTL. The late
change, revision ``pollino_mos_eco``, is made on the routed base database
with placement and clock tree frozen, and adds buffers, resized cells and
hold buffers (52 on run61) for a hold uncertainty of 60 ps
and a transition limit of 0.8 ns (:doc:`specification`, Late change). Both
revisions of a release have the same outline, pins and cell name. Release
1.2 is a new layout of the same RTL and outline: its pins stay on the sides,
layers and spans below, but 337 of them moved along their edge from the
positions of release 1.1, so a chip floorplan must take the views of the
release that it uses. The ports and their protocols are given in
:doc:`interface`.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,229.44 x 2,162.16 um, 6,982,566 um2
   * - core
     - 3,209.28 x 2,139.48 um, 6,866,190 um2, about 10 um inside the die
   * - macros
     - 15 RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um each
   * - signal routing
     - Metal1 to Metal5
   * - supply grid
     - Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over the macros
   * - obstructions in the abstract
     - Metal1 to TopMetal2, each over the whole die

No layer is left free over the block, so the chip routes no signal across it.

Pins
----

Every signal pin is a 0.2 x 0.72 um rectangle at the die edge, on Metal2 on
the north and south edges and on Metal3 on the east and west edges. From
release 1.3 on, every pin is placed at a fixed position from the committed
pin table (``flow/pin_table.csv``, written from release 1.2's final base
DEF), and the floorplan check fails on a pin off its position. Release
1.3's layouts (run42 to run46), release 1.3.1's (run52), release 1.4's
(run56), release 1.5's (run57), release 1.6's (run59) and release 1.7's
(run61) hold all 513
pins at release 1.2's positions (``make check-floorplan``, 513 of 513 on
each), so no pin moved from 1.2. The pins within a region are not in
bit order, so the exact position of each pin is taken from the table or the
LEF abstract. The spans
below are measured from the die's south-west corner along the edge.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - ports
     - side
     - layer
     - pins
     - span (um)
   * - ``frame_*``
     - west
     - Metal3
     - 68
     - y 2,008.02 to 2,149.14, beside the top frame bank (run41)
   * - ``tile_in_*``, ``tile_out_*``
     - east
     - Metal3
     - 308
     - y 83.58 to 903.42, within the tile cache's height (run41)
   * - ``tile_req_*``
     - east
     - Metal3
     - 26
     - y 1,167.18 to 2,149.14, above the tile cache (run41)
   * - ``pose_*``
     - north
     - Metal2
     - 66
     - x 2,115.36 to 2,226.72 (run41)
   * - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - north
     - Metal2
     - 7
     - x 1,963.68 to 2,105.76 (run41)
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - south
     - Metal2
     - 4
     - x 1,690.08 to 2,166.24 (run41)
   * - ``scan_in``, ``scan_out``
     - south
     - Metal2
     - 34
     - x 10.08 to 3,216.48 (run41)

Power
-----

The block has one supply, VDD, and ground, VSS. Their pins are the TopMetal2
straps, which run east to west across the whole die, 2.2 um wide, at a pitch
of 75.6 um for each net. VSS straps start at y = 23.84 um and VDD straps at
y = 61.64 um, so the two nets alternate every 37.8 um (29 VSS and 28 VDD
straps). Each strap reaches both die edges. The chip grid connects to them on
TopMetal2. The macro VDDARRAY pins are joined to VDD inside the block.

The static IR drop budget is 3% per rail, 36 mV at the nominal 1.2 V, and the
block is analysed as flat with its grid fed at every TopMetal2 strap. The
chip grid's own drop must fit in the chip budget on top of the block's.
Release 1.6 draws 124.6 mW on the workload at the typical corner
(release 1.5: 123.1 mW, release 1.4: 123.6 mW, release 1.3.1: 122.4 mW,
release 1.3: 125.3 mW, release 1.2: 136.9 mW): 26.4 mW in the clock
network, 69.3 mW in sequential cells, 15.0 mW in combinational cells and
14.0 mW in the SRAMs. Its static drop is 0.207% (2.48 mV) on VDD and 0.109%
(1.30 mV) on VSS (``runs/power_and_area.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
     - note
   * - ``clk``
     - 8 ns (125 MHz)
     - 40 ns
     - every stream port is timed to it
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - 40 ns
     - asynchronous to ``clk``, the ring pins are timed to it
   * - ``rst_n``
     - at least 4 ``clk`` cycles
     -
     - asynchronous, active low
   * - ``ring_rst_n``
     - at least 2 ``ring_clk`` cycles
     -
     - asynchronous, active low

No port is on a derived clock, and both clocks are used at the block pin as
they arrive. Each clock drives its own tree inside the block. From release
1.3 on, the ``clk`` tree runs through 104 clock gates (sg13g2_slgcp_1): six
unit gates (frame ingest, spectrum path, four warp lanes) and 98 register
gates below them or on the free clock, each followed by a clock buffer. Every
gate's test enable is ``scan_en``, so every register shifts in scan. The
``ring_clk`` tree has no gate. The tree's skew at the registers is 0.245 ns (release 1.2:
0.468 ns), and no clock pin's slew exceeds 0.2 ns at the slow corner. The mean
insertion delay from the pin to the registers is given with the results
below, and the chip's clock tree must balance against it. The resets can be
asserted and released at any time, in any order and independently. They have
no input delay. Each is bounded by set_max_delay 8 ns to the registers it
resets, with -ignore_clock_latency and set_false_path -hold, and is
synchronized inside the block. With ``scan_mode`` at 1 the reset pins act on
the registers directly, and ``tile_in_tready`` still rises in the first cycle
after the synchronized release, as in ``func``.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - ports
     - clock
     - ``func`` in and out
     - ``shift`` in and out
   * - ``frame_*``, ``pose_*``
     - ``clk``
     - 3.2 ns
     - 10 ns
   * - ``tile_in_*``, ``tile_out_*``, ``tile_req_*``
     - ``clk``
     - 3.6 ns
     - 10 ns
   * - ``ring_din``, ``ring_dout``, ``ring_shift``, ``ring_update``,
       ``ring_capture``
     - ``ring_clk``
     - 20 ns
     - 10 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk``, chain 16 on ``ring_clk``
     - 3.2 ns
     - 10 ns

A budget is the input or output delay outside the block. It is counted from
the mean clock arrival at the block's registers, so the chip sees it shifted
by the insertion delay. The resets are excluded from it. Every input is
modelled as driven by sg13g2_buf_4 and every output as loaded with 20 fF. The
chip must drive each input at least as strongly and load each output no more.
``scan_en`` and ``scan_mode`` are held at 0 in functional operation, and
``scan_mode`` is held at 1 while the chains shift.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into
``build/handoff/pollino_mos/`` and ``build/handoff/pollino_mos_eco/``, and
``make handoff-pollino_mos`` or ``make handoff-pollino_mos_eco`` writes one.
The base revision's views take 2.5 to 3.5 minutes on four threads, most of it in
the extraction. Every file is named after the cell, ``pollino_mos``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``pollino_mos.gds``
     - the final layout, with the SRAM layouts merged
   * - ``pollino_mos.lef``
     - abstract with every port, the supply straps as pins, and obstructions
   * - ``pollino_mos.v``
     - final netlist without supply connections, for timing and simulation
   * - ``pollino_mos.pg.v``
     - final netlist with VDD and VSS on every cell, for LVS at the chip
   * - ``pollino_mos_slow_1p08V_125C.spef``, ``pollino_mos_fast_1p32V_m40C.spef``
     - parasitics at the slow and fast corners
   * - ``pollino_mos_func.sdc``, ``pollino_mos_shift.sdc``
     - constraints of each mode
   * - ``pollino_mos_MODE_CORNER.lib``
     - timing model of the block for each mode and corner, four in all

The slow corner is 1.08 V and 125 C. The fast corner is 1.32 V and -40 C for
the cells, and the SRAM's fast view, at -55 C, is used there because the kit
has none at -40 C. These are the corners and views of sign-off.

Both netlists leave out the fill cells, which have no signal pin and no
device, and keep the antenna diodes.

The parasitics come from one extraction of the final DEF with OpenRCX, the
kit's nominal rules and the cut resistances of sign-off. The capacitance is
scaled by 1.12 at the slow corner and 0.88 at the fast one in the ``*C_UNIT``
line, and the files are otherwise the same. For the base revision they are
identical to sign-off's below the date line.

The constraints are the mode's source SDC with sign-off's helper resolved.
The helper line is removed, and each ``at_mean_arrival`` call is replaced by
the register whose clock arrival lies nearest the mean at both corners, for
example ``-reference_pin [get_pins {g_lane[2].u_warp_lane.u_cordic.g_stage[5].turns_q[10]$_DFF_P_/CLK}]``
for ``clk`` on the base revision of run52 (on run61,
``g_lane[3].u_warp_lane.u_cordic.fold_x_q[6]$_DFF_P_/CLK``). The late
change's constraints source the base's and then set its own hold uncertainty
and transition limit; its written file holds the base's lines followed by
those two. Sign-off picks a register for each corner alone. ``make
reference-arrival`` measures the written register against the mean arrival
at the registers, one corner a session: on run61's base it lies within
0.5 ps of the mean for both clocks, in both modes and at both corners (on
run59, within 1.0 ps; on run57, within 0.2 ps; on run56, within 0.4 ps; on
run52, within 0.9 ps). The files keep
the written reason of every exception and need no tool beyond OpenSTA. They
set propagated clocks only where ``clock_tree_built`` is 1, which sign-off
always sets, so set it before reading them. The SDC written by the layout
flow's final report is not delivered, because the flow times the scan inputs
without case analysis and with two extra false paths, and only in ``func``.

The timing models are written by write_timing_model from the final database,
the corner's parasitics and the mode's constraints without set_driving_cell,
each corner in a session of its own, because with several corners loaded the
fast model can take the slow corner's clock-to-output delays and hide hold
misses at the chip. The setup and hold checks in the models include the
block's 5% derates but no clock uncertainty, and the clock-to-output delays
include neither. The chip must therefore time the models with
set_timing_derate -cell_delay 0.95 early and 1.05 late, the uncertainties of
its own clocks and its own input drivers. Timed so in OpenSTA, with a zero
delay on every port, the base models of an earlier layout (not measured
again on run34 or run41) read the setup slack of every port but
the clocks, resets, ``scan_en`` and ``scan_mode`` within 5 ps and its hold
slack within 13 ps of flat timing of the final layout with its SPEF, at both
corners and in both modes. The models are the more pessimistic except for
1.6 ps of setup at the fast corner.

``make handoff`` ends with a check that every view exists and is not empty,
that the abstract has every port of the netlist with its direction and a
layer and both supply pins, and that each model reads in OpenSTA, has every
port, and has setup, hold and clock-to-output arcs on ``clk`` and
``ring_clk``. On both revisions of run41 (built in the project's checkout,
with the same DEFs) it passed 3,131 items each, and on both revisions of
run52, run56, run57, run59 and run61 3,131 items each (run57's base in the
checkout, on the same final DEF, byte for byte). A second check then reads
each output's clock-to-output delays from the slow and fast models of each
mode, and fails where the fast one is not the shorter, or where no arc is
read: this is what a model written with both corners loaded would show. On
both revisions of run46 it read 261 outputs a model, the fast delays at most
0.43 of the slow ones, on both revisions of run52 261 outputs a model, at
most 0.44 of the slow ones, on both of run56, of run57 and of run59 at
most 0.43, and on both of run61 at most 0.44. ``make
handoff-check-fails`` runs the first check on a truncated abstract and the
second on the slow model given as the fast one; both must fail (721 and 261
failed items on run46, 723 and 261 on run52's base, 713 and 261 on
run56's, 703 and 261 on run57's, 705 and 261 on run59's, 717 and 261 on
run61's).

Results
-------

The figures come from the whole sign-off runs of both revisions on run61
(release 1.7, ``make signoff`` in a clean clone of ``0b3531c``), both
SIGNOFF OPEN on the mutant check alone, and from the late change's own
reports where named. Earlier
releases' figures are in the project's run records and
``runs/signoff.csv``'s history.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - ``pollino_mos``
     - ``pollino_mos_eco``
   * - hold uncertainty, transition limit
     - 40 ps, 1.2 ns
     - 60 ps, 0.8 ns
   * - setup slack, ``func``, slow corner
     - +0.2979 ns
     - +0.0966 ns
   * - setup slack, ``shift``, slow corner
     - +1.904 ns
     - +1.904 ns
   * - hold slack, fast corner (both modes)
     - +0.0308 ns
     - +0.0285 ns
   * - worst core-net slew, slow corner
     - 1.057 ns
     - 0.684 ns
   * - mean clock arrival, ``clk``, slow, typical and fast
     - 1.824 ns, 1.174 ns, 0.809 ns
     - same tree
   * - mean clock arrival, ``ring_clk``, slow, typical and fast
     - 0.564 ns, 0.373 ns, 0.268 ns
     - same tree
   * - clock skew at the registers, clock-pin slew (typical)
     - 0.318 ns, 75.3 ps
     - same tree, 0.326 ns, 75.4 ps
   * - placed cells, cell area
     - 137,902, 2.280 mm2
     - 139,010, 2.289 mm2
   * - cells added, resized, moved (limit 3% of instances)
     -
     - 1,108 added, 0 resized, 0 moved (0.80% of 137,917)
   * - hold buffer area, limit 2% of cell area
     -
     - 52 cells, 388 um2, 0.017%
   * - static IR drop, limit 3% per rail
     - 0.256% (3.07 mV) at 123.3 mW
     - 0.256% (3.07 mV) at 123.4 mW
   * - router and DRC violations, LVS
     - 0, 0, clean
     - 0, 0, clean

The clock tree of release 1.7 arrives at 1.824 ns at the slow corner
(release 1.6: 2.080 ns, release 1.5: 1.944 ns, release 1.4: 1.958 ns,
release 1.3.1: 1.879 ns, release 1.2: 2.115 ns) and spreads over 0.318 ns
at the registers (release 1.6: 0.369 ns, release 1.5: 0.336 ns, release
1.4: 0.331 ns, release 1.3.1: 0.258 ns, release 1.2: 0.468 ns). The
sign-off's clock check passed, with port registers within 0.115 ns of the
mean in ``func`` against its 0.5 ns.

Known limits
------------

* Utilization of release 1.7 is 66.0% (base, 66.00%) against the 66% target
  and its 66.13% limit, with the outline frozen as the largest 3:2 rectangle
  under the 7 mm2 die limit; release 1.2 was at 67.2%.
* Global routing of release 1.7's base overflows 19 tracks at the first
  route and at most 32 after the repairs (release 1.6: 23, release 1.5: 43, release 1.4: 22,
  release 1.3.1: 44, release 1.3: 234, release 1.2: 204); detailed routing is clean. A further change near
  the macro channels' mouths should expect its wires to route round them.
* The models leave out the path exceptions that name -through or -to points,
  which are the crossing bounds into synchronizers and handshake words inside
  the block. No port path ends at those points.
* The reset ports have setup arcs only, because hold from them is not checked.
  ``scan_mode`` has no arcs, because it is held constant in both modes, and
  ``scan_en`` has arcs only in the ``shift`` models.
* The abstract blocks every layer over the whole die, the supply pins
  included, so the chip must join the supply straps on TopMetal2 where they
  reach the die edges or by straps that lie on them.

Beamformer and host
-------------------

``frame_tready`` is 0 from the cycle after a good frame's last beat is
accepted until the next frame is admitted, which is when that frame's warp
has ended. In the workload run this is the frame period (:doc:`specification`,
Frame cycle budget) less the roughly 4,100 cycles in which a frame's beats
arrive, and it can reach about 19,900 cycles in a period of 24,000. The
beamformer must buffer or hold frames over that time. The host must:

* hold each reset for at least its minimum length,
* shift in and update a set with the valid bit set after every ring reset,
  because no frame is admitted before it,
* give ``ring_update`` for one ``ring_clk`` cycle with ``ring_shift`` low,
  and keep ``ring_shift`` and ``ring_capture`` low for 8 ``ring_clk`` cycles
  after it, because an update that arrives during a transfer to the core is
  deferred and then takes the shift register as it is.

Map DMA
-------

The map DMA is not reset with the block and must keep these rules:

* Answer every request on ``tile_req`` with one 128-beat ``tile_in`` packet
  for that tile, with the index on every beat, the first flag on beat 0 and
  tlast on beat 127. Outstanding requests may be answered in any order.
* Order a read of a tile after an earlier write of the same tile, so that a
  tile written back is not returned stale.
* Discard an unfinished ``tile_out`` packet when a new first beat arrives on
  ``tile_out``, or when a request for the same tile arrives on ``tile_req``.
  Only a core reset leaves such a packet open. It must delay only requests
  for its own tile.
* Accept every ``tile_out`` packet without waiting for a ``tile_req`` or
  ``tile_in`` transfer. The core holds a request for a tile until that
  tile's writeback has been accepted, so a stalled ``tile_out`` also stalls
  the next frame's warp.

The core matches a ``tile_in`` packet by the index on its first beat. It
accepts and discards packets that it did not request, including answers to
requests made before a core reset, and beats that follow no first beat.
``tile_in_tready`` is 0 while the core is in reset, 1 in the first cycle
after the core's synchronized reset ends, and afterwards 0 only while the
two-beat input buffer is full.
