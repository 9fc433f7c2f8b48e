The late change on the recovered base
=====================================

Release 1.2 builds the late change on run39's base, which is repaired for
its own 40 ps of hold uncertainty (the specification's Clocks section), so
the change's hold repair to 60 ps has ends to mend. The change keeps its
rules: clock tree and placement frozen, at most 3% of the base's instances
added or resized, base cells moved only to legalize, setup met, and the
netlist proved equal to the frozen one.

Why a round lost setup
----------------------

On run35's base the first round's result read -0.5137 ns of setup once
extracted. Its worst path ends at ``u_bank_crossbar.lane_ret_data[270]/D``.
The round's buffer ``load_slew61840`` (``sg13g2_buf_1`` at 884, 327 um)
drives a flip-flop at (908, 520) um. The pins are 216 um apart, but the wire
was routed 1,107 um long round the east edge of the frame-bank column, and
the net read 0.165 pF extracted against 0.040 pF estimated from placement
(slew 1.04 ns, delay 0.86 ns). Other new nets there detoured the same way
(95 um apart and routed 878 um, 245 um apart and routed 1,684 um). Global
routing did not foresee it either: timed on global routes the round read
+0.0821 ns. The detours come from the detailed router in the crowded mouths.

Run33, whose databases are no longer kept, failed in the same way, made
worse by its half-density mouths (:doc:`clock_window`). Its rounds read
-2.39 ns at the start of round 3 and -9.55 ns after six. Each round buffered
the long net of one ``sg13g2_nand3_1`` (``_183818_``, to a tile-cache data
input) anew with a ``wire`` buffer 380 to 560 um from it, where the mouths
left room, and that buffer's own wire then read over 1.1 ns. A round never
timed its own nets after routing them, so the next round found the slew
again and buffered the same net further out, and setup on that path fell
every round.

The fix
-------

A round now runs in passes (``eco/eco.tcl``):

1. The repairs as before, on placement estimates, then legalization of the
   new and resized cells and incremental global routing.
2. The same repairs again, with the round's nets estimated from their global
   routes and every other net read from sign-off's parasitics.
3. Detailed routing, then extraction of the nets that the round made and of
   those whose wires the router moved, with the kit's rules and sign-off's
   corner spread.
4. Up to four repair passes on those routed parasitics, each rerouting only
   its own nets, with a length bound of 1.5 times their pin box plus 30 um,
   until the round reads clean.

Base cells stay locked until the database is written, a base cell that a
resize would move goes back and is kept for the rest of the round, and the
ends that hold repair leaves under the clean slack get a delay cell at their
pin. Each round's result is still extracted as sign-off extracts it and
timed by the next round, and the change fails with an error when
``ECO_ROUNDS`` pass without a clean result (seen with ``ECO_ROUNDS = 1``).
Every round's figures go to ``rounds.rpt``.

Rounds
------

On run35's base, with the change's own constraints:

.. list-table::
   :header-rows: 1

   * - round start
     - slew violations
     - setup (ns)
     - hold at 60 ps (ns)
     - cells added
     - changed
   * - run35, rounds before the fix: 1
     - 610
     - +0.0367
     - +0.0494
     - 1,437
     - 0.95%
   * - 2
     - 76
     - -0.5137
     - +0.0438
     - 1,538
     - 1.02%
   * - 3, 4
     - 15, 2
     - -0.1719, +0.0714
     - +0.0436
     - 1,575
     - 1.04%
   * - 5 (clean)
     - 0
     - +0.0714
     - +0.0436
     -
     -
   * - run35, with the fix: 1
     - 610
     - +0.0367
     - +0.0494
     - 1,480
     - 0.98%
   * - 2 (clean)
     - 0
     - +0.0472
     - +0.0486
     -
     -

Inside the fixed first round on run35 the first and second passes read
+0.0821 ns on global routes, the routed round -0.5207 ns with 67 pins over
0.8 ns, and two routed passes brought it to +0.0854 ns with none.

On run39's base (``make eco``, four threads):

.. list-table::
   :header-rows: 1

   * - step
     - slew violations
     - setup (ns)
     - hold at 60 ps (ns)
   * - round 1 start
     - 635
     - +0.0797
     - +0.0131
   * - first pass, on global routes
     - 0
     - +0.0798
     - +0.0201
   * - second pass, on global routes
     - 0
     - +0.0798
     - +0.0319
   * - routed
     - 62
     - -0.2279
     - +0.0246
   * - routed pass 1
     - 4
     - -0.0758
     - +0.0232
   * - routed pass 2
     - 0
     - +0.1820
     - +0.0319
   * - round 2 start
     - 1
     - +0.1821
     - +0.0319
   * - round 2 routed
     - 0
     - +0.1814
     - +0.0319
   * - round 3 start (clean)
     - 0
     - +0.1821
     - +0.0319

Round 1 added 1,522 cells, 38 of them hold cells, and resized one; round 2
added 29 more. The change adds 1,551 cells and resizes one, 1.05% of the
base's 147,259 instances, and moves no base cell. Its 38 hold cells take
287 um2, 0.012% of the cell area (``scripts/hold_buffers.py``). 79 new cells
stand more than 20 um outside the box of their pins, the farthest 125 um,
where legalization found no room nearer; the routed passes judge their
wires.

Weaknesses
----------

* A round's routed figure can read better than the next round's
  sign-off-style extraction (on run35 +0.0854 ns against +0.0472 ns), since
  the router also moves neighbours that the round does not extract; the
  next round's check covers that.
* Run33's layout could not be rerun with the fixed script, since its
  databases are gone.
