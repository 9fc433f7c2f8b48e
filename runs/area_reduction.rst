Area reduction
==============

Trial synthesis gave 2.47 mm2 of cells at four lanes, so the warp lane, the
FFT engine, the correlator and the tile sequencer were reworked for area with
the same arithmetic (commits ``77ac115``, ``d981f13`` and ``e979dd6``). Every
unit bench stayed bit exact against its model, and the top-level bench passed
after each change.

.. list-table:: Synthesized area, slow corner
   :header-rows: 1

   * - unit
     - before (um2)
     - after (um2)
     - change
   * - ``warp_lane`` (one)
     - 285,318
     - 196,365
     - -31%
   * - ``fft_engine``
     - 389,964
     - 291,304
     - -25%
   * - ``phase_correlator`` (cells only)
     - 230,252
     - 179,931
     - -22%
   * - ``tile_sequencer``
     - 162,398
     - 97,122
     - -40%

Run3 placed the result at commit ``e979dd6``: 128,261 synthesized cells and
17,805 registers, 2.24 mm2 of cells after placement repair with scan flip-flops
in. The outline was still sized with a 15% allowance for growth, so the core
came to 7.23 mm2 at 63% utilization.

After setup repair at placement the worst path missed by 1.00 ns:

::

   frame_tready (output)                   4.56    5.56   -1.00 (VIOLATED)
   tile_in_tready (output)                 4.16    4.94   -0.78 (VIOLATED)
   g_lane[0].u_warp_lane.u_interp.sample[7]$_DFF_P_/D    7.42    8.06   -0.64 (VIOLATED)
   u_frame_store.g_bank[2].u_sram.rdata_q[10]$_DFF_P_/D  7.22    7.83   -0.60 (VIOLATED)

``frame_tready`` gathered settings, engine and pose state from across the die,
and ``tile_in_tready`` was gated by the root of the reset tree. Commit
``1141819`` registers ``frame_allow`` and gives the tile_in port a second copy
of the reset synchronizer's last stage. The frame-bank read path had a repair
buffer on the SRAM output, inserted for the macro view's load limit on
``A_DOUT``; commit ``0365a42`` keeps those nets as they are. The crossbar's
request-to-address path, lane request register to the bank's ``A_ADDR``,
met with 0.54 ns:

::

   g_lane[1].u_warp_lane.waiting_read$_DFFE_PP0P_ -> u_frame_store.g_bank[7].u_sram.u_macro/A_ADDR[5]
   data arrival 7.53, required 8.07, slack 0.54 (MET)

The measured growth through placement repair was 2.3%, so the outline's
allowance was cut to 6% (commit ``75df6a0``).
