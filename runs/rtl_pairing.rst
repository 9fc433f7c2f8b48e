Register pairing in the rtl check
=================================

The sign-off rtl check compares each register's next state in the final
netlist with the RTL's, pairing registers by name. On run20 it failed, and
listing the arrays concerned as retimed changed nothing, because synthesis
had moved none of them. The check's RTL reader and synthesis named the
registers of three kinds of array differently, and each kind was found from
the check's own list of points (``rtl/points.txt``) and from the reader's
design, written again from the same script.

.. list-table::
   :header-rows: 1

   * - kind of array
     - RTL reader
     - synthesis
     - effect
   * - unpacked, several bits an element, constant indexes only
     - one vector over the whole array (``rows_done[47]``)
     - element and bit (``rows_done[7][5]``)
     - 197 RTL registers and 96 netlist registers unpaired
   * - registers that only a dead pipeline stage read
     - kept
     - removed (unread)
     - 21 RTL registers unpaired (``x_q[13][12:0]`` and others of the
       correlator's CORDIC, where atan(2^-15) rounds to zero)
   * - unpacked, one bit an element, constant indexes only
     - one vector with element 0 at the top: ``granted_d1[0]`` loads
       ``lane_req_grant[15]``
     - ``granted_d1[0]`` loads ``lane_req_grant[0]``
     - every element paired with its mirror image

Each kind was fixed in the RTL, where the names arise: register arrays that
constant indexes alone reach are packed vectors (seven arrays in 43a71bd,
eleven in 00021b4), and the correlator's last rotation keeps only what its
angle needs. Synthesis with the reader's naming of arrays (``-arrays bits``)
was tried first and left 3,819 RTL registers unmatched by name, since it
joins rows of some arrays where the reader keeps them.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - registers unpaired (RTL, netlist)
     - next states that differ
     - SRAM inputs that differ
   * - run20 (``8c1fca7``)
     - 197, 96
     - 7,407 of 18,033
     - 392 of 4,260
   * - run21 (``43a71bd``)
     - 0, 0
     - 4,947 of 18,150
     - 392 of 4,260
   * - floorplan of ``00021b4``
     - 0, 0
     - 0 of 18,147
     - 0 of 4,260

Run21's 4,947 differences were in the lanes' pipelines, the crossbar's
return path, the tile cache's stream path and the map port, all behind the
one-bit arrays that the third row names.

The last row is the check run alone (``signoff run --only rtl``) on the
floorplan database of commit ``00021b4``, which holds the whole netlist with
its scan flip-flops; every item passed, and the check asked for the pending
row to go::

   FAIL  rtl          7 of 8 items passed, 1782 s
           fail pending/*: nothing fails under the pending row pollino_mos:rtl: remove the row
           note: not a full proof: 1368 of 59211 compare points rest on 20000 random cycles
           (g_lane[0].u_warp_lane.u_cordic.g_stage[2].x_q[13], ... and 1365 more)

The points that rest on random cycles are the lanes' CORDIC and
interpolation products and the FFT twiddle products, which the proof does not
decide; the equivalence proof of the layout netlist (``make equiv``) covers
them too.
