Register clock gating, runs 42 to 45
====================================

Release 1.3 moves 4,544 registers from hold multiplexers to 98 clock gates
(:doc:`../doc/specification`, Register clock gating), chosen from the
measurement in ``runs/enable_groups.rst``. The change was judged on trial
syntheses, trees and placements first, then laid out to the final stage four
times in the checkout. None of these layouts has been through the whole
``signoff`` command yet. The figures below are the flow's own final timing
(``build/pollino_mos/final/timing/summary.txt``, sign-off-style extraction),
the project's utilization script and the router's logs.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - groups
     - cell area at the tree (mm2)
     - spread at the tree (ps)
     - setup after the tree's repair (ns)
   * - release 1.2 (run41)
     - six unit gates
     - 2.3473
     - 365
     - +0.29
   * - 1
     - lanes (pipeline, queue entries, held words), cache, settings, pair writer
     - DPL 66.3%
     - 309
     - +0.35
   * - 2
     - trial 1 and the word buffer columns
     - DPL 66.2%
     - 610
     - -0.05
   * - 3
     - trial 2 without the pair writer
     - 2.2824
     - 274
     - +0.03

The pair writer's first halves were dropped: their enable is 11 to 13 levels
deep, against the rule of at most five, and with them the spread rose to
610 ps. The bench's frame period stayed 22,597 cycles on trial 2's RTL in the
sign-off's bench check (``--only design,bench,coverage,mutants``, all four
passed). The simulator of the project's own checks gives 22,589 cycles on
both the new and release 1.2's RTL, so the difference is the simulator's.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cell area (mm2)
     - utilization
     - spread (ps)
     - setup / hold (ns)
     - overflow
   * - run41 (release 1.2)
     -
     - 2.3620
     - 67.2%
     - 468
     - +0.081 / +0.033
     - 204
   * - run42
     - gated RTL
     - 2.2982
     - 66.3%
     - 255
     - +0.136 / +0.033
     - 101
   * - run43
     - tie rows opened, inverters in the tree
     - 2.2935
     - 66.2%
     - 100
     - +0.059 / +0.032
     - 98
   * - run44
     - global-route setup repair with a negative margin and no finish
     - 2.2936
     - 66.2%
     - 100
     - +0.076 / +0.034
     - 98
   * - run45
     - global-route setup repair only when an end misses
     - 2.2821
     - 66.0%
     - 100
     - +0.040 / +0.038
     - 98

Spread is the tree builder's skew at the registers of ``clk`` at the tree
stage. Setup is ``func`` at the slow corner and hold ``func`` at the fast
corner. Every run ended with 0 router violations.

``make clock-gates`` on run45's routed database with its extracted
parasitics: 104 gates, none driving a register directly, 25,666 clock-net
pins with the worst slew 0.185 ns at the slow corner (limit 0.8 ns), and the
worst slack at a new gate's enable pin +3.876 ns
(``g_lane[1]...g_word[0].g_column[2]``). The unit gates are worse (ingest
+0.525 ns, from the frame input port as before). The routed netlist of run45
was proved equal to the RTL (``make equiv``, first proof equivalent; the
second was still running when this record was written).

Clock tree
----------

The spread of release 1.2 had two causes, found on run35's and run41's
databases. Sharing the SRAM ties closed the band rows that each tie's margin
had left open, so the leaf buffers of the banks' capture registers moved to
the bank ends and those registers took the clock up to 0.33 ns after the
median. The tree hook now opens the two tie rows of every bank. The tree
builder also kept to buffers alone on some placements (run41: 2,226
``buf_4`` leaves, 50,126 um2, against 1,562 ``inv_4`` leaves and 44,500 um2 on
run35); eight of twelve rebuilt placements did so, including release 1.1's
own flow at another density, so it is a tipping point of the tool and no
change of the project. ``CTS_BUF_LIST`` now names the inverters. On run41's
placement the two fixes gave 44,114 um2 and a routed spread of 0.248 ns.
On run43 the tree stage's skew fell from 255 to 100 ps.

Repair on global routes
-----------------------

From run43 on, the setup repair on global routes started with every end met
(+0.059 ns) and still added 1,760 buffers and resized 1,964 cells, because
it keeps a slack of its own in hand before detailed routing. A negative
setup margin and no finish (run44) changed nothing. Run45 skips that repair
while the worst slack is positive and leaves the route repair to mend what
extraction finds. Cell area fell by 0.0115 mm2 and setup at the end was
+0.040 ns.

Area by class
-------------

``make area-table`` on run43 (run45 was not tabled): synthesized logic
897,818 um2, scan flip-flops 1,158,826 um2, clock tree with the gates 53,668
um2, setup and slew buffers 155,177 um2 (29,645 of them on ``scan_en``, whose
fanout bound asks for 2,619 buffers against 4,087 placed), hold cells 6,840
um2, in all 2.2935 mm2. Release 1.2's table is in ``runs/area_recovery.rst``.

Hold margin
-----------

``make hold-gap`` on run43: of the 9,441 ends with 0.10 to 0.20 ns of hold
slack at the tree, 99% moved by -0.0545 ns or less to the routed extraction
(run35: -0.056 ns), and the worst moved by -0.155 ns. The 60 ps margin of
the specification still covers 99% of them.

After run45
-----------

This record was written before the whole ``signoff`` command had run on
these layouts. Run45's whole sign-off then failed only the rtl check, whose
reader took three lane arrays written on several gated clocks for a memory,
and its late change did not converge on a weak driver left by repair. Both
were fixed (commits ``cfd0236`` and ``c1cc188``), and run46 is the release
layout, signed off in both revisions. The power before and after, the
estimate of the gating's saving, the area by class and stage and the
rejected runs are in ``runs/power_and_area.rst``. The new RTL is proved
equal to release 1.2's with every gate as a load enable (``make
equiv-rtl``). On run46 the sign-off's clock skew at the registers is 0.245
ns, and ``make hold-gap`` gives -0.0587 ns at 99% of the ends with 0.1 to
0.2 ns of hold slack at the tree, so the 60 ps margin stands.
