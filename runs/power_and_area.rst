Power and area of release 1.3
=============================

Release 1.3 moves 4,544 registers from hold multiplexers to 98 clock gates
(specification, Register clock gating). This record compares its layouts
with release 1.2's: the sign-off power on the workload, the static IR drop,
the cell area by class and stage, an estimate of the gating's clock-power
saving made before the measurement, and the runs that were rejected on the
way, each with the lines that decided it.

Release 1.2 is run41 (clean clone of ``52d6b64``). Run45 is release 1.3's
first layout that reached the whole ``signoff`` command (clean clone of
``e7a8027``, the same DEF as the checkout's run45); it failed only the rtl
check, whose reader took three lane arrays written on several gated clocks
for a memory. Run46 is the release layout: ``make signoff`` in a clone
beside the checkout, fast-forwarded with the checkout while it ran
(``58d865d`` to ``9cdc8c2``); its layout's inputs are those of ``cfd0236``
(the lane arrays packed) and its late change's script that of ``c1cc188``.
Power and IR figures are those of the ``signoff`` command's power and ir
checks (the workload run ``test=workload``, mode ``func``, typical corner,
activity from a run without cell delays, so glitch power is left out).

Sign-off power on the workload
------------------------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - run41 (1.2)
     - run45
     - run46 (1.3)
     - run41 to run46
   * - total
     - 136.9
     - 123.4
     - 125.3
     - -11.5 (-8.4%)
   * - clock
     - 29.0
     - 24.9
     - 26.7
     - -2.3 (-8.0%)
   * - sequential
     - 77.2
     - 69.3
     - 69.3
     - -7.9 (-10.2%)
   * - combinational
     - 16.7
     - 15.2
     - 15.3
     - -1.3 (-8.0%)
   * - macros
     - 14.0
     - 14.0
     - 14.0
     - 0.0
   * - leakage, in the total
     - 0.035
     - 0.034
     - 0.034
     - -0.001
   * - energy of the workload run (nJ)
     - 71,385
     - 64,356
     - 65,369
     - -6,016 (-8.4%)

The total falls below release 1.2's 136.9 mW in both of release 1.3's
layouts. Sequential power falls most, since 4,544 registers stop their
clock pins in the cycles that their gates save. Combinational power falls
by 1.3 mW with the hold multiplexers. Run46's clock network draws 1.8 mW
more than run45's on the same RTL: its tree has fewer cells but larger ones
(3,581 cells and 0.0592 mm2 against 3,709 and 0.0569 mm2, ``make
utilization``). The cause was not analysed further.

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - rail
     - run41 (1.2)
     - run45
     - run46 (1.3)
   * - VDD
     - 0.206% (2.47 mV)
     - 0.212% (2.54 mV)
     - 0.180% (2.16 mV)
   * - VSS
     - 0.107% (1.29 mV)
     - 0.100% (1.20 mV)
     - 0.099% (1.19 mV)

The limit is 3% per rail. The sign-off feeds the grid at every TopMetal2
pin shape with ideal supplies.

Estimate of the gating's saving
-------------------------------

The estimate was made before the sign-off power of the new layouts was read,
by ``make gate-power`` (``scripts/gate_power.py``) on run46's netlist with
release 1.2's sign-off power of run41. ``make gate-activity`` runs the
workload (``test=workload``, seed 1) with a counter bound into every
``clock_gate``: for each gate, the share of the block clock's 65,178 edges
that reach its input (running) and the share that reach it with the enable
low (saved). A register below a gate saves its run41 power, and its share of
the run41 leaf clock cell that drove it, in the proportion saved / running
of the cycles in which it was clocked. The gate costs the mean internal
power of release 1.2's six unit gates for each edge at its input, 2.859 uW
at a running share of 1. The registers below each gate are traced through
the clock buffers and inverters of run46's netlist; the bit names of the
three packed lane arrays are mapped to release 1.2's entry and bit names.

The last two columns are measured: release 1.2's sign-off power of the same
registers and their leaf shares (before), and run46's sign-off power of the
registers, the clock cells below each gate and the gate (after).

.. list-table::
   :header-rows: 1

   * - gates
     - registers
     - running
     - saved
     - estimate, registers (mW)
     - estimate, leaf cells (mW)
     - gates' cost (mW)
     - estimate, net (mW)
     - before (mW)
     - after (mW)
   * - 16 ``g_held[*].u_held_gate``
     - 1,024
     - 0.516
     - 0.456
     - 2.288
     - 0.676
     - 0.024
     - 2.940
     - 3.348
     - 0.961
   * - 8 ``g_waiting[*].u_entry_gate``
     - 280
     - 0.516
     - 0.327
     - 0.522
     - 0.137
     - 0.012
     - 0.647
     - 1.038
     - 0.681
   * - 64 ``g_word[*].g_column[*].u_column_gate``
     - 1,024
     - 0.516
     - 0.474
     - 2.497
     - 0.705
     - 0.094
     - 3.108
     - 3.485
     - 0.636
   * - 4 ``u_pipeline_gate``
     - 1,664
     - 0.516
     - 0.138
     - 1.470
     - 0.361
     - 0.006
     - 1.824
     - 6.863
     - 5.949
   * - 1 ``u_settings_gate``
     - 168
     - 1.000
     - 1.000
     - 0.902
     - 0.266
     - 0.003
     - 1.165
     - 1.168
     - 0.004
   * - 4 ``g_response[*].u_response_gate``
     - 256
     - 1.000
     - 0.906
     - 1.194
     - 0.338
     - 0.011
     - 1.520
     - 1.691
     - 0.313
   * - 1 ``u_stream_gate``
     - 128
     - 1.000
     - 0.811
     - 0.554
     - 0.146
     - 0.003
     - 0.697
     - 0.862
     - 0.296
   * - 98 gates
     - 4,544
     -
     -
     - 9.426
     - 2.628
     - 0.153
     - 11.901
     - 18.455
     - 8.839

The estimate is 11.9 mW. The gated groups measured 18.5 mW before and 8.8
mW after, 9.6 mW less, and the block's clock and sequential power together
fell by 10.2 mW (106.2 to 96.0 mW). The estimate is about 2 mW high, mostly
in the coordinate pipeline (1.8 mW estimated, 0.9 mW measured) and the held
words (2.9 against 2.4 mW): it takes a register's whole run41 power as clock
power, and it counts no cost for the buffers that follow each gate, which
switch whenever the gate is open. The settings gate saves all of its
group's clock, since ``frame_start`` loads the active settings three times
in the run.

Cell area by class and stage
----------------------------

``make area-table`` on run41 (release 1.2) and on run46 (release 1.3): the
cells of the last database, by the stage that added them (count / um2).
Both tables are the script's output.

Run41::

   cells of the last stage by the stage that added them (count / um2)
   | stage | logic | tie cells | scan flops | clock tree | setup and slew buffers | hold cells | antenna diodes | total |
   | synthesis | 99,195 / 949,036 |  | 18,233 / 1,158,894 |  |  |  |  | 117,428 / 2,107,930 |
   | scan swap and floorplan repair |  | 2,803 / 20,343 |  |  | 1,146 / 6,334 |  |  | 3,949 / 26,677 |
   | global placement |  |  |  |  | 14,431 / 105,763 | 30 / 468 |  | 14,461 / 106,231 |
   | placement repair_design |  |  |  |  | 1,049 / 8,702 |  |  | 1,049 / 8,702 |
   | placement repair_timing | 894 / 8,343 |  |  |  | 1,988 / 15,083 | 254 / 3,456 |  | 3,136 / 26,882 |
   | clock tree, post-tree setup and hold | 680 / 7,087 |  |  | 2,912 / 50,126 | 1,738 / 11,868 | 65 / 751 |  | 5,395 / 69,833 |
   | global route repair | 83 / 836 |  |  |  | 1,142 / 8,490 | 499 / 5,942 | 39 / 212 | 1,763 / 15,480 |
   | detailed route |  |  |  |  |  |  | 20 / 109 | 20 / 109 |
   | route repair, round 1 |  |  |  |  | 38 / 508 | 4 / 29 | 1 / 5 | 43 / 543 |
   | route repair, round 2 |  |  |  |  |  |  |  | 0 / 0 |
   | all | 100,852 / 965,303 | 2,803 / 20,343 | 18,233 / 1,158,894 | 2,912 / 50,126 | 21,532 / 156,748 | 852 / 10,647 | 60 / 327 | 147,244 / 2,362,387 |

Run46::

   cells of the last stage by the stage that added them (count / um2)
   | stage | logic | tie cells | scan flops | clock tree | setup and slew buffers | hold cells | antenna diodes | total |
   | synthesis | 90,011 / 872,391 |  | 18,233 / 1,158,988 |  |  |  |  | 108,244 / 2,031,379 |
   | scan swap and floorplan repair |  | 2,799 / 20,314 |  |  | 748 / 4,102 |  |  | 3,547 / 24,416 |
   | global placement |  |  |  |  | 13,397 / 97,274 | 13 / 201 |  | 13,410 / 97,475 |
   | placement repair_design |  |  |  |  | 844 / 7,116 | 3 / 47 |  | 847 / 7,163 |
   | placement repair_timing | 664 / 6,623 |  |  |  | 2,916 / 21,301 | 248 / 3,146 |  | 3,828 / 31,070 |
   | clock tree, post-tree setup and hold | 1,472 / 14,731 |  |  | 3,477 / 55,980 | 666 / 5,162 | 70 / 720 |  | 5,685 / 76,593 |
   | global route repair |  |  |  |  | 832 / 6,292 | 344 / 3,338 | 127 / 691 | 1,303 / 10,322 |
   | detailed route |  |  |  |  |  |  | 50 / 272 | 50 / 272 |
   | route repair, round 1 |  |  |  |  | 43 / 537 | 9 / 87 |  | 52 / 624 |
   | route repair, round 2 |  |  |  |  |  |  |  | 0 / 0 |
   | all | 92,147 / 893,744 | 2,799 / 20,314 | 18,233 / 1,158,988 | 3,477 / 55,980 | 19,446 / 141,784 | 687 / 7,541 | 177 / 963 | 136,966 / 2,279,315 |

.. list-table::
   :header-rows: 1

   * - class
     - run41 (um2)
     - run46 (um2)
     - change (um2)
   * - logic
     - 965,303
     - 893,744
     - -71,559
   * - tie cells
     - 20,343
     - 20,314
     - -29
   * - scan flip-flops
     - 1,158,894
     - 1,158,988
     - +94
   * - clock tree, gates included
     - 50,126
     - 55,980
     - +5,854
   * - setup and slew buffers
     - 156,748
     - 141,784
     - -14,964
   * - hold cells
     - 10,647
     - 7,541
     - -3,106
   * - antenna diodes
     - 327
     - 963
     - +636
   * - placed cells
     - 2,362,387
     - 2,279,315
     - -83,072

The logic falls by 0.072 mm2 with the hold multiplexers and enable terms,
and the setup and slew buffers by 0.015 mm2, about half of it on the
high-fanout control nets that carried the enables (28,334 to 21,167 um2 in
the script's buffer table, 166 to 113 trees). The clock tree grows by 0.006 mm2 with
the 98 gates (3,018 um2) and the buffer that follows each. Hold cells fall
by 0.003 mm2. The 0.083 mm2 in all bring the placed cells to 66.0% of the
frozen core (``make utilization`` on run46's DEF: 2.2793 mm2).

Rejected and failing runs
-------------------------

Each row gives the figure that decided the run. The lines of the tree
stage and the flow's final timing are in ``tools/excerpts/release13_runs.txt``;
utilization figures are those of the project's utilization script at the
time (``runs/clock_gating.rst``), whose output was not kept beyond them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - change
     - decided by
   * - trial 1
     - lanes, cache, settings and the pair writer gated
     - detailed placement at 66.3%, over 66.13%; the pair writer's enable
       11 to 13 levels deep
   * - trial 2
     - trial 1 and the word buffer columns
     - tree skew 610.3 ps against 308.7 ps in trial 1, setup -0.05 ns
       after the tree's repair
   * - trial 3
     - trial 2 without the pair writer
     - taken: tree skew 273.8 ps, 2.2824 mm2 at the tree, setup +0.03 ns
   * - run42
     - the gated RTL, release 1.2's flow
     - utilization 66.3% (2.2982 mm2); tree skew 255.1 ps; final timing
       ``func slow: setup 0.136 ns``
   * - run43
     - tie rows opened in the bank bands, inverters in the tree
     - utilization 66.2% (2.2935 mm2), the route repair's setup repair on
       global routes adding buffers with every end met; tree skew 100.4 ps
   * - run44
     - setup repair on global routes with a negative margin
     - utilization 66.2% (2.2936 mm2), no change in area
   * - run45
     - setup repair on global routes only when an end misses
     - 66.0% (2.2821 mm2); the whole sign-off failed only the rtl check:
       ``ERROR rtl 0 of 1 items passed`` with ``read_slang: these cells are
       in no Liberty file and no [[macro]]: $mem_v2`` (the lane arrays
       written on several gated clocks); SIGNOFF FAIL
   * - run45, late change
     - the late change on run45's base with release 1.2's script
     - ``eco round start: 3 slew violations, setup 0.1157 ns, hold 0.0330
       ns`` in rounds 3 and later; a locked sg13g2_inv_2 380 um from its
       load on 1,604 um of wire (round 2's database) stayed at 0.97 ns,
       and the run was stopped before its round limit. With a strong
       buffer at such a driver, its second round started clean.
   * - run46
     - the lane arrays packed
     - the release layout: SIGNOFF PASS; global-route overflow 234 tracks,
       above release 1.2's 204 (``runs/global_route_overflow.rst``)
   * - run47
     - run46's placement with global routing held to the design's tracks
     - 344 tracks of overflow; stopped after global routing, and the flow
       left as in run46
   * - run48 to run50
     - keep-outs at the bank channels' mouths, or a low-density strip east
       of the bank column, on run46's netlist
     - stopped after global routing (``runs/global_route_overflow.rst``)
   * - run51
     - placement aims route demand at 0.9 of capacity
     - 44 tracks of overflow at the first route; the whole sign-off of both
       revisions passed, and the machine was replaced before the release
       runs; built again as run52

Release 1.3.1
-------------

Release 1.3.1 keeps release 1.3's RTL and changes the placement only: the
placer swells cells where the estimated route demand is above 0.9 of the
capacity (``runs/global_route_overflow.rst``). Run52 is its layout: ``make
signoff`` in a clean clone of ``980707a``, whose layout inputs are those of
``fc50fa3`` (run51). Run52's recorded figures are those of run51 to the
last digit of ``runs/signoff.csv``. The figures below are the ``signoff``
command's power and ir checks on the base revision, as above.

.. list-table::
   :header-rows: 1

   * - figure
     - run46 (1.3)
     - run52 (1.3.1)
     - change
   * - total (mW)
     - 125.3
     - 122.4
     - -2.9 (-2.3%)
   * - clock (mW)
     - 26.7
     - 24.0
     - -2.7
   * - sequential (mW)
     - 69.3
     - 69.2
     - -0.1
   * - combinational (mW)
     - 15.3
     - 15.2
     - -0.1
   * - macros (mW)
     - 14.0
     - 14.0
     - 0.0
   * - leakage, in the total (mW)
     - 0.034
     - 0.034
     - 0.000
   * - energy of the workload run (nJ)
     - 65,369
     - 63,839
     - -1,530
   * - static IR drop, VDD
     - 0.180% (2.16 mV)
     - 0.191% (2.29 mV)
     - +0.011 points
   * - static IR drop, VSS
     - 0.099% (1.19 mV)
     - 0.145% (1.74 mV)
     - +0.046 points
   * - placed cells, cell area
     - 136,966, 2.2793 mm2
     - 137,362, 2.2728 mm2
     - +396, -0.0065 mm2
   * - wire length
     - 9.105 m
     - 8.868 m
     - -0.237 m

Almost all of the power that run52 saves is in the clock network, 24.0 mW
against run46's 26.7 mW and run45's 24.9 mW, on the same RTL and gates.
Run46's extra clock power against run45 (larger tree cells, above) was
not analysed, and run52 does not explain it either; its tree is the tree
builder's result on the new placement.
Both rails' drop stays far below the 3% limit; its worst points lie at
clock buffers near the north-east corner (VDD at ``clkbuf_leaf_526``,
3117, 1912 um).

``make area-table`` on run52, the script's output::

   cells of the last stage by the stage that added them (count / um2)
   | stage | logic | tie cells | scan flops | clock tree | setup and slew buffers | hold cells | antenna diodes | total |
   | synthesis | 90,884 / 880,637 |  | 18,233 / 1,159,080 |  |  |  |  | 109,117 / 2,039,718 |
   | scan swap and floorplan repair |  | 2,809 / 20,387 |  |  | 756 / 4,144 |  |  | 3,565 / 24,531 |
   | global placement |  |  |  |  | 13,305 / 94,860 | 10 / 156 |  | 13,315 / 95,016 |
   | placement repair_design |  |  |  |  | 891 / 7,441 |  |  | 891 / 7,441 |
   | placement repair_timing | 1,153 / 11,302 |  |  |  | 2,185 / 15,428 | 245 / 3,012 |  | 3,583 / 29,742 |
   | clock tree, post-tree setup and hold | 471 / 4,634 |  |  | 3,278 / 48,125 | 1,828 / 12,833 | 180 / 2,177 |  | 5,757 / 67,770 |
   | global route repair |  |  |  |  | 869 / 6,530 | 71 / 818 | 147 / 800 | 1,087 / 8,148 |
   | detailed route |  |  |  |  |  |  | 20 / 109 | 20 / 109 |
   | route repair, round 1 |  |  |  |  | 25 / 357 | 2 / 15 |  | 27 / 372 |
   | route repair, round 2 |  |  |  |  |  |  |  | 0 / 0 |
   | all | 92,508 / 896,573 | 2,809 / 20,387 | 18,233 / 1,159,080 | 3,278 / 48,125 | 19,859 / 141,594 | 508 / 6,178 | 167 / 909 | 137,362 / 2,272,846 |

Against run46 the clock tree is 0.0079 mm2 smaller (3,278 cells, 48,125 um2
against 3,477 and 55,980), the logic 0.0028 mm2 larger in sum (its rows
moved between synthesis, placement's timing repair and the post-tree
repair, which add and resize logic cells: +8,246, +4,679 and -10,097 um2),
and hold cells 0.0014 mm2 smaller (508 against 687). The placed cells take 65.9% of the frozen
core (``make utilization`` on run52's DEF).


Release 1.4
-----------

Release 1.4 is the RTL of ``c97abfe`` (16 more flip-flops in the ring and
the frame input), laid out with the hold margin at 65 ps and the tile
cache's bands blocked (run56, ``make signoff`` in a clean clone of
``04c3d23``).

.. list-table::
   :header-rows: 1

   * - figure
     - run52 (1.3.1)
     - run56 (1.4)
   * - sign-off power, workload, typical corner
     - 122.4 mW
     - 123.6 mW
   * - clock network, sequential, combinational, SRAMs
     - 24.0, 69.2, 15.2, 14.0 mW
     - 24.9, 69.2, 15.4, 14.0 mW
   * - static drop, VDD and VSS
     - 0.191%, 0.145%
     - 0.194%, 0.134%
   * - placed cells, cell area
     - 137,362, 2.2728 mm2
     - 138,176, 2.2858 mm2

``make area-table`` on run56 by class, against run52's table above:

.. list-table::
   :header-rows: 1

   * - class
     - run52 (um2)
     - run56 (um2)
     - change (um2)
   * - logic
     - 896,573
     - 897,740
     - +1,167
   * - tie cells
     - 20,387
     - 20,314
     - -73
   * - scan flip-flops
     - 1,159,080
     - 1,159,777
     - +697
   * - clock tree
     - 48,125
     - 49,771
     - +1,646
   * - setup and slew buffers
     - 141,594
     - 148,866
     - +7,272
   * - hold cells
     - 6,178
     - 9,047
     - +2,869
   * - antenna diodes
     - 909
     - 288
     - -621

The hold cells grew by 263 with the 65 ps margin, most of them in the
repair on global routes (237 against 71). The setup buffers of placement's
timing repair grew from 15,428 to 25,605 um2; the cause of that growth was
not analysed. The clock network draws 0.9 mW more, with 177 more tree
cells.


Release 1.5
-----------

Release 1.5 is the RTL of ``e1131d5`` (the ring's watch of the core reset
made a reset synchronizer; the same registers), laid out with release 1.4's
settings and no net routed again after the route repair (run57, ``make
signoff`` in a clean clone of ``4240274``).

.. list-table::
   :header-rows: 1

   * - figure
     - run56 (1.4)
     - run57 (1.5)
   * - sign-off power, workload, typical corner
     - 123.6 mW
     - 123.1 mW
   * - clock network, sequential, combinational, SRAMs
     - 24.9, 69.2, 15.4, 14.0 mW
     - 24.4, 69.3, 15.4, 14.0 mW
   * - static drop, VDD and VSS
     - 0.194%, 0.134%
     - 0.158%, 0.126%
   * - placed cells, cell area
     - 138,176, 2.2858 mm2
     - 137,919, 2.2824 mm2

``make area-table`` on run57 by class, against run56's table above:

.. list-table::
   :header-rows: 1

   * - class
     - run56 (um2)
     - run57 (um2)
     - change (um2)
   * - logic
     - 897,740
     - 897,934
     - +194
   * - tie cells
     - 20,314
     - 20,387
     - +73
   * - scan flip-flops
     - 1,159,777
     - 1,160,049
     - +272
   * - clock tree
     - 49,771
     - 47,965
     - -1,806
   * - setup and slew buffers
     - 148,866
     - 148,686
     - -180
   * - hold cells
     - 9,047
     - 7,194
     - -1,853
   * - antenna diodes
     - 288
     - 229
     - -59

The clock tree has 176 cells fewer than run56's (``make utilization``) and
draws 0.5 mW less. The hold cells fell by 1,853 um2 (643 cells on run57);
why this layout needs fewer was not analysed.


Release 1.6
-----------

Release 1.6 is the RTL of ``8ba30e8`` (two more ``ring_clk`` stages behind
the ring's watch of the core reset, and the clock gates open during a core
reset), laid out with release 1.5's settings (run59, ``make signoff`` in a
clean clone of ``21fc341``).

.. list-table::
   :header-rows: 1

   * - figure
     - run57 (1.5)
     - run59 (1.6)
   * - sign-off power, workload, typical corner
     - 123.1 mW
     - 124.6 mW
   * - clock network, sequential, combinational, SRAMs
     - 24.4, 69.3, 15.4, 14.0 mW
     - 26.4, 69.3, 15.0, 14.0 mW
   * - static drop, VDD and VSS
     - 0.158%, 0.126%
     - 0.207%, 0.109%
   * - placed cells, cell area
     - 137,919, 2.2824 mm2
     - 137,408, 2.2801 mm2

The clock network draws 2.0 mW more than on run57. The gates are open
during a reset only, and the workload has one reset at its start, so the
change of RTL explains little of it; the tree differs (3,499 cells against
3,383, skew 0.369 ns against 0.336 ns), and the cause was not traced.
``make area-table`` was not run on run59.

Release 1.7
-----------

Release 1.7 is the RTL of ``1d19e3a`` (the status counters in
``status_counters``, on the free-running ``clk``), laid out with release
1.6's settings (run61, ``make signoff`` in a clean clone of ``0b3531c``).

.. list-table::
   :header-rows: 1

   * - figure
     - run59 (1.6)
     - run61 (1.7)
   * - sign-off power, workload, typical corner
     - 124.6 mW
     - 123.3 mW
   * - clock network, sequential, combinational, SRAMs
     - 26.4, 69.3, 15.0, 14.0 mW
     - 24.8, 69.4, 15.1, 14.0 mW
   * - static drop, VDD and VSS
     - 0.207%, 0.109%
     - 0.256%, 0.105%
   * - placed cells, cell area
     - 137,408, 2.2801 mm2
     - 137,902, 2.2803 mm2

The 54 registers of ``status_counters`` run on the free-running clock; 32
of them, the frame and drop counts, ran on the ingest unit's gated clock
before. Sequential power is 0.1 mW higher, and was not split by register. The clock network draws 1.6 mW less than on run59 on a tree of
3,513 cells against 3,499 (skew 0.318 ns against 0.369 ns); as with run59's
rise, the cause was not traced. ``make area-table`` was not run on run61.
