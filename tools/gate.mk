# gate-level sweep of the configuration ring alone, placed, with slow corner delays
GATE_DIR ?= $(BUILD)/gate
GATE_THREADS ?= 4
GATE_SECONDS ?= 120
GATE_RTL = rtl/config_ring.sv rtl/reset_sync.sv rtl/sync_cell.sv rtl/clock_gate.sv
GATE_SDC = $(abspath tests/gate/ring_gate.sdc)
GATE_HOOKS = $(abspath tools/gate_hooks.tcl)

.PHONY: ring-gate ring-gate-negative
ring-gate ring-gate-negative: THREADS = $(GATE_THREADS)

# ring_gate_run FOLDER: synthesis, placement and the sweep of the sources in FOLDER/rtl
# the simulation's exit status is kept for the check, which also reads its log and its timing violations
define ring_gate_run
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=config_ring SYNTH_RTL="$(abspath $(addprefix $(1)/rtl/,$(notdir $(GATE_RTL))))" \
		SYNTH_SDC=$(GATE_SDC) SYNTH_OUT=$(abspath $(1))/config_ring.v SYNTH_STAGES=$(abspath $(1))/stages \
		SYNTH_THREADS=$(GATE_THREADS) TMPDIR=/tmp $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
		|| (tail -20 $(1)/synth.log; false)
	PLATFORM_DIR=$(PLATFORM_DIR) GATE_NETLIST=$(abspath $(1))/config_ring.v GATE_SDC=$(GATE_SDC) \
		GATE_OUT=$(abspath $(1)) GATE_HOOKS=$(GATE_HOOKS) $(LAYOUT_SCRIPT) tests/gate/ring_place.tcl \
		> $(1)/place.log 2>&1 || (tail -20 $(1)/place.log; false)
	test -s $(1)/config_ring.sdf || (echo "ring gate: no SDF in $(1)"; false)
	python3 tools/ring_gate_check.py taps $(1)/config_ring_placed.v $(1)/ring_gate_taps.svh
	timeout $(GATE_SECONDS) $(POPPY) sim --threads 1 --top ring_gate_tb --seed 1 +no_notifier -neg_tchk -sdf_mtm max \
		-tchk_report $(1)/violations.txt +incdir+$(1) $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
		$(1)/config_ring_placed.v tests/gate/ring_gate_tb.sv +sdf=$(abspath $(1))/config_ring.sdf \
		< /dev/null > $(1)/sim.log 2>&1; echo $$? > $(1)/sim.status
endef

ring-gate:
	rm -rf $(GATE_DIR)/current
	mkdir -p $(GATE_DIR)/current/rtl
	cp $(GATE_RTL) $(GATE_DIR)/current/rtl/
	$(call ring_gate_run,$(GATE_DIR)/current)
	python3 tools/ring_gate_check.py check $(GATE_DIR)/current --expect pass

# release 1.5's watch of the core reset, which reached the transfer logic without the two ring_clk stages
ring-gate-negative:
	rm -rf $(GATE_DIR)/negative
	mkdir -p $(GATE_DIR)/negative/rtl
	cp $(GATE_RTL) $(GATE_DIR)/negative/rtl/
	python3 tests/unit/plant_fault.py $(GATE_DIR)/negative/rtl/config_ring.sv \
		'    sync_cell core_live_stages (\n        .clk  (ring_clk),\n        .rst_n(ring_reset_n),\n        .d    (core_reset_watch),\n        .q    (core_live_ring)\n    );' \
		'    assign core_live_ring = core_reset_watch;'
	$(call ring_gate_run,$(GATE_DIR)/negative)
	python3 tools/ring_gate_check.py check $(GATE_DIR)/negative --expect fail
