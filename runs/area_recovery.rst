Cell area of the base layout
============================

The frozen core is 6,686 sites by 566 rows (6.866 mm2) and holds 2.252 mm2 of
SRAM macros. The 66% target with the outline's rounding (66.13%) leaves at
most 2.289 mm2 for placed cells. Run35's base layout placed 2.388 mm2
(67.6%). This record covers the third attempt at the target, which went after
the area that the timing and electrical repairs add. The tables come from
``make area-table``, which reads every stage database of a layout, names each
cell of the last stage by class and by the stage that added it, and groups
the setup and slew buffers by the tree of nets that they buffer.

Where the area goes
-------------------

Run35, count and um2 of the cells of its routed, repaired layout:

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 14 12 12 10

   * - stage that added the cell
     - logic
     - tie cells
     - scan flops
     - clock tree
     - setup and slew buffers
     - hold cells
   * - synthesis
     - 99,600 / 953,667
     -
     - 18,233 / 1,158,930
     -
     -
     -
   * - scan swap and floorplan repair
     -
     - 4,900 / 35,562
     -
     -
     - 1,074 / 5,915
     -
   * - global placement (timed)
     -
     -
     -
     -
     - 14,953 / 108,022
     - 21 / 327
   * - placement repair_design
     -
     -
     -
     -
     - 1,123 / 8,773
     -
   * - placement repair_timing
     - 1,320 / 12,679
     -
     -
     -
     - 3,638 / 26,837
     - 320 / 4,231
   * - clock tree, post-tree setup and hold
     -
     -
     -
     - 3,035 / 44,500
     - 155 / 1,755
     - 238 / 2,420
   * - global route repair
     -
     -
     -
     -
     - 2,359 / 17,369
     - 423 / 4,852
   * - route repair, two rounds
     -
     -
     -
     -
     - 26 / 370
     - 161 / 1,194
   * - all (151,612 cells, 2,387,582 um2 with 213 um2 of antenna diodes)
     - 100,920 / 966,346
     - 4,900 / 35,562
     - 18,233 / 1,158,930
     - 3,035 / 44,500
     - 23,328 / 169,040
     - 1,163 / 13,024

Scan flip-flops and the synthesized logic make 2.125 mm2, so 0.164 mm2 is
left under the limit for ties, the clock tree, buffers and hold cells, and
these took 0.262 mm2. The repair buffers of run35, grouped by the net at the
root of their tree, with the least count that the cells' fanout limit of 8
asks for each tree:

.. list-table::
   :header-rows: 1

   * - nets
     - trees
     - sinks
     - buffers
     - um2
     - fanout bound
   * - ``scan_en``
     - 1
     - 18,239
     - 3,672
     - 27,118
     - 2,605
   * - resets
     - 7
     - 19
     - 18
     - 225
     - 0
   * - high-fanout control (64 sinks or more)
     - 184
     - 22,100
     - 4,661
     - 33,309
     - 2,996
   * - frame-bank channels and mouths
     - 687
     - 2,241
     - 1,242
     - 10,582
     - 88
   * - crossbar
     - 470
     - 477
     - 476
     - 3,505
     - 0
   * - other logic
     - 5,631
     - 54,570
     - 13,285
     - 94,706
     - 4,679

The fanout bound alone comes to 10,368 buffers, about 0.075 mm2 as
``sg13g2_buf_1``. What each group buys was measured by ``make buffer-worth``,
which takes the group's buffers out of run35's clock tree database and times
it again on placement estimates (setup +0.417 ns and no limit violation with
all of them in):

.. list-table::
   :header-rows: 1

   * - group taken out
     - buffers
     - setup WNS (ns)
     - TNS (ns)
     - slew violations
     - fanout violations
   * - ``scan_en``
     - 3,326
     - +0.417
     - 0
     - 5,430
     - 684
   * - high-fanout control
     - 3,985
     - -46.28
     - -47,678
     - 9,347
     - 651
   * - frame-bank channels and mouths
     - 1,157
     - -2.24
     - -9.57
     - 785
     - 34
   * - crossbar
     - 471
     - +0.417
     - 0
     - 174
     - 0
   * - other logic
     - 12,012
     - -3.56
     - -454.2
     - 11,257
     - 1,996

Every group buys transitions and fanout, and all but ``scan_en`` and the
crossbar buy setup too. The buffers above the fanout bound, about 13,000
cells or 0.09 mm2, are all that repair recovery could take, and the target
needs 0.099 mm2. Repair area alone cannot reach 66%.

Changes and runs
----------------

Each change was judged at the clock tree and at global routing.

.. list-table::
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - run
     - change from run35
     - cell area at the tree (mm2)
     - setup at the tree (ns)
     - overflow at global route
     - final cell area (mm2)
   * - run35
     - none
     - 2.367
     - +0.42
     - 1,237
     - 2.388
   * - run36
     - global placement keeps none of its own repairs (``GPL_KEEP_OVERFLOW = 0``)
     - 2.376
     - +0.34
     - not routed
     - not routed
   * - run37
     - hold margin 60 ps
     - 2.367
     - +0.42
     - 1,123
     - not judged
   * - run38
     - run37, SRAM ties shared, ``scan_en`` repaired to 40 ns
     - 2.348
     - +0.29
     - 254
     - 2.387
   * - run39
     - run38, every hold repair pads only the ends that miss its margin
     - 2.347
     - +0.29
     - 204
     - 2.362

Run36 dropped the 14,953 buffers that timed global placement keeps from its
repair at an overflow of 0.34. The placement's repair_design then added
16,459, its setup repair met 3,406 failing ends, and the tree stage came out
0.009 mm2 larger. Global placement's repair buffers are the ones that the
fanout limit and the wires need anyway, so that setting was not kept.

Run37 cut the hold margin from 100 to 60 ps, derived in the specification's
timing section. Hold cells at global routing fell from 1,002 to 785. Its
route repair read a constraints file that was being edited and is not
judged.

Run38 let up to eight tied SRAM pins of one level within 48 um share one tie
(2,115 ties fewer, 15,200 um2) and repaired ``scan_en`` to the 40 ns that the
shift mode gives it. The tie rows of the frame-bank bands emptied, and global
routing's overflow fell from 1,123 to 254 tracks. Its final area barely
moved, because the global-route stage's hold repair added 1,685 buffers. That
repair met its margin after 775 buffers and went on padding ends that already
met it. A replay of the step on run38's tree database gave 1,701 hold buffers
as the stock step runs it and 485 with ``-hold_missed_only``, both with every
end at +0.06 ns or more.

Run39 runs the global-route stage's repair in a hook with hold repaired at
missed ends only, and does the same at the tree and in route repair. Hold
cells fell to 852 (10,647 um2), the placed cell area to 2.362 mm2 and the
overflow to 204 tracks. Detailed routing and both route repair rounds ended
with no violation, and the final timing on sign-off's parasitics read
+0.080 ns setup (func, slow) and +0.022 ns hold (fast, at 40 ps).

Run39's cells by class and stage:

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 14 12 12 10

   * - stage that added the cell
     - logic
     - tie cells
     - scan flops
     - clock tree
     - setup and slew buffers
     - hold cells
   * - synthesis
     - 99,195 / 949,036
     -
     - 18,233 / 1,158,894
     -
     -
     -
   * - scan swap and floorplan repair
     -
     - 2,803 / 20,343
     -
     -
     - 1,146 / 6,334
     -
   * - global placement (timed)
     -
     -
     -
     -
     - 14,431 / 105,763
     - 30 / 468
   * - placement repair_design
     -
     -
     -
     -
     - 1,049 / 8,702
     -
   * - placement repair_timing
     - 894 / 8,343
     -
     -
     -
     - 1,988 / 15,083
     - 254 / 3,456
   * - clock tree, post-tree setup and hold
     - 680 / 7,087
     -
     -
     - 2,912 / 50,126
     - 1,738 / 11,868
     - 65 / 751
   * - global route repair
     - 83 / 836
     -
     -
     -
     - 1,142 / 8,490
     - 499 / 5,942
   * - route repair, two rounds
     -
     -
     -
     -
     - 38 / 508
     - 4 / 29
   * - all (147,244 cells, 2,362,387 um2 with 436 um2 of antenna diodes)
     - 100,852 / 965,303
     - 2,803 / 20,343
     - 18,233 / 1,158,894
     - 2,912 / 50,126
     - 21,532 / 156,748
     - 852 / 10,647

Power on the workload
---------------------

The sign-off's power check on the testbench workload read, in mW:

.. list-table::
   :header-rows: 1

   * - layout
     - total
     - clock
     - sequential
     - combinational
     - macros
     - switching
   * - run35
     - 134.78
     - 26.56
     - 77.15
     - 17.10
     - 13.98
     - 33.42
   * - run41 (run39's layout, rebuilt)
     - 136.87
     - 29.03
     - 77.19
     - 16.67
     - 13.97
     - 30.90

The new layout's wires switch 2.5 mW less, and its clock tree, with larger
drivers (50,126 um2 against 44,500), takes 2.5 mW more.

What failed or was left out
---------------------------

* ``repair_timing -recover_power 100`` on run35's routed database, timed on
  its sign-off parasitics, changed no cell, so no area-recovery stage was
  added after route repair.
* Repairing ``scan_en`` to 40 ns took its tree from 3,672 to 3,499 buffers.
  Its buffers buy transitions and fanout, not setup, and a planned tree
  could save at most the 894 over its fanout bound, about 0.007 mm2. None
  was built.
* The high-fanout control trees carry setup (-46 ns without them), so they
  were left to the repair.
* Setup repair was not cut further. It aims at 0 ps at the tree and on
  global routes, and at 30 ps on extracted parasitics in route repair, the
  flow's timing equals sign-off's on the same parasitics
  (``runs/timing_gap.rst``), and the base closes at +0.08 ns.
* repair_design's buffers and fanout limit were left as they are. The limit
  of 8 is the cells' own, which the sign-off's electrical check applies, and
  the buffer groups above the bound buy transitions as well.
* The tree of run38 and run39 has 123 fewer cells than run35's but 5,600 um2
  more, from larger drivers. Its cause was not looked into.
* Global routing reports 1,216,806 Metal4 tracks on run38 and run39 against
  1,021,686 on run35 and run37, with the same layer settings. The overflow
  figures above are as the router reports them, and the cause of the
  difference was not found.

The base stays above the target, at 67.2% on run39, and the ``utilization``
row of ``signoff/pending`` carries that figure and its limits.
