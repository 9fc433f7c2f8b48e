Reset-domain crossings
======================

A register with an asynchronous reset changes between clock edges when its
reset is asserted. Where such a register feeds, through logic, a register
that its reset does not clear, the second register can take the change at a
clock edge in part: some of its bits take the old value and some the new.
Sign-off's crossing check judges crossings between clocks, not between reset
domains, and the ring's watch of the core reset (design review P5) was such a
crossing that it passed. ``make rdc`` looks for every such crossing in the
RTL.

The check
---------

``tests/rdc/rdc_check.py`` reads the RTL as Yosys reads it: flattened, at
word level, with every register kept whole and with ``scan_mode`` and
``scan_en`` held at 0 by ``tests/rdc/functional_top.sv``, so that the reset
synchronizers' bypass folds away. The clock gate cell and the SRAM macro are
boxes. A register's reset domain is the set of reset pins behind its
asynchronous reset, followed through logic and through the resets of the
registers on the way, so the core's reset synchronizer output belongs to
``rst_n`` and the ring's two reset synchronizers to ``ring_rst_n``.

The check fails where a register's data, enable or synchronous-reset input
depends, through logic alone, on a register of another domain, unless the
register that takes it is a synchronizer's first stage
(``tests/rdc/rules.toml``). A clock gate's two enables are judged with the
domains of the registers that it clocks. Registers without a reset are
judged only where the rules name them, with the domain that they belong to:

- ``u_config_ring.holding`` and ``u_config_ring.status_hold`` with
  ``ring_rst_n``, since a core reset must not change either;
- the status counters and their input registers as changing at ``clk``
  edges only, so that no register with an asynchronous reset may reach them
  but through a first stage.

The other 611 register cells without reset hold data that a reset of their
own domain abandons, and are counted as not judged. The check takes each
cell's outputs to depend on all of its inputs, so it can report a crossing
that the bit-level logic does not have, but not miss one that it has. It
does not judge crossings through the SRAM macros, whose contents no reset
clears, or through a clock gate's output. An unknown register type, a rule
that matches nothing or a netlist that cannot be read fails the check.

Results
-------

On the RTL of commit ``1d19e3a`` (``make rdc``)::

   register cells by reset domain: none 620, ring_rst_n 22, rst_n 306
   judged 337 register cells and 11 clock gates; 611 register cells without reset not named by the rules are not judged; 9 first stages take another domain
   PASS no reset-domain crossing without a synchronizer

On release 1.6's RTL (tag ``release-1.6``, run by hand with the rules
without the entries for ``status_counters``, which that RTL does not have)::

   crossing: u_config_ring.status_hold (ring_rst_n) takes u_config_ring.settings_pending (rst_n)
   crossing: u_config_ring.status_hold (ring_rst_n) takes u_frame_ingest.drop_count (rst_n)
   crossing: u_config_ring.status_hold (ring_rst_n) takes u_frame_ingest.frame_count (rst_n)
   crossing: u_config_ring.status_hold (ring_rst_n) takes u_map_dma_port.writeback_count (rst_n)
   FAIL 4 reset-domain crossings without a synchronizer

On release 1.5's RTL, the same way, the four above and the watch of the core
reset (P5)::

   crossing: u_config_ring.holding (ring_rst_n) takes u_config_ring.core_reset_sync.stage2 (rst_n)
   crossing: u_config_ring.holding_loaded (ring_rst_n) takes u_config_ring.core_reset_sync.stage2 (rst_n)
   crossing: u_config_ring.request (ring_rst_n) takes u_config_ring.core_reset_sync.stage2 (rst_n)
   crossing: u_config_ring.send_pending (ring_rst_n) takes u_config_ring.core_reset_sync.stage2 (rst_n)
   crossing: u_config_ring.update_pending (ring_rst_n) takes u_config_ring.core_reset_sync.stage2 (rst_n)
   FAIL 9 reset-domain crossings without a synchronizer

The five registers of release 1.5 are those whose enables the gate-level
sweep of the ring showed taking the watch at different times
(``runs/unit_testbenches.rst``). ``make rdc-negative`` plants three faults in
the current RTL, and each fails the check:

.. list-table::
   :header-rows: 1
   :widths: 55 10 35

   * - planted fault
     - crossings
     - first
   * - the status word's settings bit taken straight from the pending set
     - 1
     - ``status_hold`` takes ``settings_pending``
   * - the status counters cleared by the core's reset without
       ``live_stages``
     - 3
     - ``drop_count`` takes ``u_core_reset.stage2``
   * - release 1.5's watch of the core reset, without ``core_live_stages``
     - 5
     - ``holding`` takes ``core_reset_sync.stage2``

CI runs both targets.

The status copy
---------------

Release 1.6's crossings into ``status_hold`` were found by reading the RTL
and are listed by the check; no timing simulation of the copy at a reset
edge was run. ``status_hold`` loads the status word in every idle cycle of
the status handshake and has no reset, because it belongs to that handshake,
which only the ring reset clears. Its data came from the frame, drop and
writeback counters in ``frame_ingest`` and ``map_dma_port`` and from the
valid bit of ``settings_pending``, all cleared asynchronously by the core's
reset. A copy loaded at an edge just after the reset's assertion could hold
old bits of some counters and cleared bits of others, and the ring would
deliver that word whole.

Release 1.7 moves the counters into ``status_counters`` on the free-running
``clk``. They have no asynchronous reset. The core's reset reaches them
through a ``sync_cell`` (``live_stages``, reset tied off) that clears them at
the third or fourth ``clk`` edge after the assertion, and each event and the
settings bit pass a register of their own first, so that a reset near an edge
changes that one register and no bits of a count. The counters are held
clear until the second edge after the core's reset ends; an assertion in
``status_counters`` holds that no event comes in those cycles, since frames
wait for a set from the ring and writebacks for a frame, and the testbench
and the unit testbenches pass with it. With ``live_stages`` fed a constant 0
in a copy of the RTL (``RTL_DIR`` of ``tests/unit/run_xbar.sh``, run by
hand), the assertion fired in both ingest benches at their first frame's
end, and both stopped without a verdict. A count now follows its event one
cycle later than in release 1.6, still within the interface's 2 ``clk``
cycles, and the settings bit one cycle later.

The other places
----------------

The check's pass covers the registers that it judges, with the domains that
the rules give them. It takes the ring's holding register as part of the
ring reset's domain, so it does not report the ring reset reaching it. A
ring reset clears the ring's request at once, and the holding register can
load at the next ``ring_clk`` edge; the core copies the holding register
within three ``clk`` cycles after the request rises, and the next
``ring_clk`` edge comes 50 ns after the edge that raised it, so the core has
taken its copy first. That argument rests on the ratio of the clocks, not on
this check.
