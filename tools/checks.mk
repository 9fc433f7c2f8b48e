PDK_ROOT ?= /opt/pdk
KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS = +define+FUNCTIONAL $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECKS_DIR = $(BUILD)/$(DESIGN)/checks
CHECK_SECONDS ?= 1800

.PHONY: scan-sim four-state utilization latency

# scan shift through every chain of a laid-out netlist, with the kit's cell models and no timing
SCAN_NETLIST ?= $(BUILD)/$(DESIGN)/final/$(DESIGN).v
SCAN_DIR = $(CHECKS_DIR)/scan

scan-sim:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_sim.py chains $(SCAN_NETLIST) $(SCAN_DIR)
	timeout $(CHECK_SECONDS) $(POPPY) sim -nospecify --threads 2 --top scan_shift_tb --seed 1 -f $(SCAN_DIR)/scan_chains.f \
		$(KIT_MODELS) tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) > $(SCAN_DIR)/scan_shift.log 2>&1 \
		|| (tail -20 $(SCAN_DIR)/scan_shift.log; echo "scan shift: the simulation failed or ran past $(CHECK_SECONDS) s"; false)
	python3 scripts/scan_sim.py check $(SCAN_DIR)/scan_chains.txt $(SCAN_DIR)/scan_shift.log

# four-state run of the RTL from reset, idle and after one valid set
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state

four-state:
	rm -rf $(FOUR_STATE_DIR)
	mkdir -p $(FOUR_STATE_DIR)
	timeout $(CHECK_SECONDS) $(POPPY) sim --top four_state --seed 1 $(RTL_FILES) scripts/four_state.sv $(KIT_MODELS) \
		> $(FOUR_STATE_DIR)/four_state.log 2>&1 \
		|| (tail -20 $(FOUR_STATE_DIR)/four_state.log; echo "four-state: the simulation failed or ran past $(CHECK_SECONDS) s"; false)
	python3 scripts/four_state.py $(FOUR_STATE_DIR)/four_state.log

# frame-bank read latency, from a checker bound into the crossbar during the workload run
# the second run returns a read that was never granted, to show that the crossbar's assertion is live
LATENCY_DIR = $(CHECKS_DIR)/latency
LATENCY_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LATENCY_SIM = timeout $(CHECK_SECONDS) $(POPPY) sim --threads 2 --top pollino_tb --seed 1 \
	$(RTL_FILES) $(LATENCY_BENCH) scripts/latency.sv $(KIT_MODELS) +test=workload

latency:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	$(LATENCY_SIM) > $(LATENCY_DIR)/bench.log 2>&1; echo $$? > $(LATENCY_DIR)/bench.status
	$(LATENCY_SIM) +latency_probe=20 > $(LATENCY_DIR)/probe.log 2>&1; echo $$? > $(LATENCY_DIR)/probe.status
	python3 scripts/latency.py $(LATENCY_DIR)/bench.log $(LATENCY_DIR)/bench.status \
		$(LATENCY_DIR)/probe.log $(LATENCY_DIR)/probe.status

# guarantees of the surroundings that the mutant proofs assume, from checkers bound in during every bench run
# each probe run breaks one guarantee in the workload run, and only that guarantee's assertion may fire
GUARANTEES_DIR = $(CHECKS_DIR)/guarantees
GUARANTEES_SIM = timeout $(CHECK_SECONDS) $(POPPY) sim --threads 2 --top pollino_tb --seed 1 \
	$(RTL_FILES) $(LATENCY_BENCH) scripts/guarantees.sv $(KIT_MODELS)

.PHONY: guarantees

guarantees:
	rm -rf $(GUARANTEES_DIR)
	mkdir -p $(GUARANTEES_DIR)
	python3 scripts/guarantees.py runs design.json > $(GUARANTEES_DIR)/runs.txt
	while read -r name plusargs; do \
		$(GUARANTEES_SIM) $$plusargs < /dev/null > "$(GUARANTEES_DIR)/$$name.log" 2>&1; \
		echo $$? > "$(GUARANTEES_DIR)/$$name.status"; \
	done < $(GUARANTEES_DIR)/runs.txt
	for probe in $$(python3 scripts/guarantees.py probes); do \
		$(GUARANTEES_SIM) +test=workload +guarantee_probe=$$probe < /dev/null > $(GUARANTEES_DIR)/probe_$$probe.log 2>&1; \
		echo $$? > $(GUARANTEES_DIR)/probe_$$probe.status; \
	done
	python3 scripts/guarantees.py check $(GUARANTEES_DIR)

# how often each large enable group loads while its unit's clock runs, from a checker bound into the top during
# the workload run; ENABLE_SOURCES names a folder with the rtl and tb of the netlist measured
ENABLE_SOURCES ?= .
ENABLE_ACTIVITY_DIR ?= $(CHECKS_DIR)/enable_activity
ENABLE_ACTIVITY_SIM = timeout $(CHECK_SECONDS) $(POPPY) sim --threads 2 --top pollino_tb --seed 1 \
	$(addprefix $(ENABLE_SOURCES)/,$(RTL_FILES) $(LATENCY_BENCH)) scripts/enable_activity.sv $(KIT_MODELS) +test=workload

.PHONY: enable-activity

enable-activity:
	rm -rf $(ENABLE_ACTIVITY_DIR)
	mkdir -p $(ENABLE_ACTIVITY_DIR)
	$(ENABLE_ACTIVITY_SIM) < /dev/null > $(ENABLE_ACTIVITY_DIR)/workload.log 2>&1; echo $$? > $(ENABLE_ACTIVITY_DIR)/workload.status
	python3 scripts/enable_groups.py activity $(ENABLE_ACTIVITY_DIR)/workload.log $(ENABLE_ACTIVITY_DIR)/workload.status \
		> $(ENABLE_ACTIVITY_DIR)/activity.txt
	head -n -1 $(ENABLE_ACTIVITY_DIR)/workload.log > $(ENABLE_ACTIVITY_DIR)/cut.log
	python3 scripts/enable_groups.py activity $(ENABLE_ACTIVITY_DIR)/cut.log $(ENABLE_ACTIVITY_DIR)/workload.status \
		2>&1 | grep "no count for u_config_ring.load"

# how often each clock gate's input clock runs and its enable is high, from a checker bound into every clock_gate
# during the workload run; the estimate of the gating's power saving reads it
GATE_ACTIVITY_DIR ?= $(CHECKS_DIR)/gate_activity
GATE_ACTIVITY_SIM = timeout $(CHECK_SECONDS) $(POPPY) sim --threads 2 --top pollino_tb --seed 1 \
	$(RTL_FILES) $(LATENCY_BENCH) scripts/gate_activity.sv $(KIT_MODELS) +test=workload

.PHONY: gate-activity

gate-activity:
	rm -rf $(GATE_ACTIVITY_DIR)
	mkdir -p $(GATE_ACTIVITY_DIR)
	$(GATE_ACTIVITY_SIM) < /dev/null > $(GATE_ACTIVITY_DIR)/workload.log 2>&1; echo $$? > $(GATE_ACTIVITY_DIR)/workload.status
	python3 scripts/gate_power.py activity $(GATE_ACTIVITY_DIR)/workload.log $(GATE_ACTIVITY_DIR)/workload.status \
		> $(GATE_ACTIVITY_DIR)/activity.txt
	grep -v "^GATE .*u_held_gate" $(GATE_ACTIVITY_DIR)/workload.log > $(GATE_ACTIVITY_DIR)/cut.log
	python3 scripts/gate_power.py activity $(GATE_ACTIVITY_DIR)/cut.log $(GATE_ACTIVITY_DIR)/workload.status \
		2>&1 | grep "expected 104 gates, found 88"

# core utilization of a laid-out design, with the cell area by group
DEF ?= $(BUILD)/$(DESIGN)/placed.def
UTILIZATION_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

utilization:
	python3 scripts/utilization.py $(DEF) $(UTILIZATION_LEFS) $(if $(BASE_DEF),--base $(BASE_DEF))

# phase CORDIC mutant of rtl/corr_cordic_vector.sv line 89, every input pair against the unchanged module
CORDIC_MUTANT_DIR = $(CHECKS_DIR)/cordic_mutant

.PHONY: cordic-mutant

cordic-mutant:
	rm -rf $(CORDIC_MUTANT_DIR)
	mkdir -p $(CORDIC_MUTANT_DIR)/slices
	python3 tests/mutants/cordic_mutant.py rtl/corr_cordic_vector.sv $(CORDIC_MUTANT_DIR)/corr_cordic_vector_mutant.sv
	$(POPPY) verilate --cc --exe --build -O3 -j 4 -Wno-fatal --top-module cordic_pair \
		--Mdir $(CORDIC_MUTANT_DIR)/obj -o cordic_harness rtl/corr_cordic_vector.sv \
		$(CORDIC_MUTANT_DIR)/corr_cordic_vector_mutant.sv tests/mutants/cordic_pair.sv \
		$(CURDIR)/tests/mutants/cordic_harness.cpp > $(CORDIC_MUTANT_DIR)/build.log 2>&1 \
		|| (tail -20 $(CORDIC_MUTANT_DIR)/build.log; echo "cordic mutant: the build failed"; false)
	timeout $(CHECK_SECONDS) $(CORDIC_MUTANT_DIR)/obj/cordic_harness --folder $(CORDIC_MUTANT_DIR)/slices \
		--processes 4 > $(CORDIC_MUTANT_DIR)/harness.log 2>&1 \
		|| (cat $(CORDIC_MUTANT_DIR)/harness.log; echo "cordic mutant: the run failed or ran past $(CHECK_SECONDS) s"; false)
	cat $(CORDIC_MUTANT_DIR)/harness.log

# the write-address mutant of rtl/phase_correlator.sv with the forward range pass restarted inside a group,
# which the block never does, must write to another address; the mutant copy comes from collect-proof
COLLECT_TRACE_LOG = $(BUILD)/$(DESIGN)/checks/collect_proof/trace_sim.log
CORRELATOR_FILES = rtl/phase_correlator.sv rtl/corr_cordic_rotate.sv rtl/corr_cordic_vector.sv rtl/corr_multiply.sv \
	rtl/corr_peak.sv rtl/corr_pose.sv rtl/corr_refine.sv

.PHONY: collect-trace

collect-trace: collect-proof
	timeout $(CHECK_SECONDS) $(POPPY) sim --top collect_trace_tb --seed 1 tests/mutants/collect_trace_tb.sv \
		tests/mutants/collect_miter.sv $(COLLECT_BUILD)/proof/phase_correlator_mutant.sv $(CORRELATOR_FILES) \
		tests/mutants/collect_sram_cut.sv > $(COLLECT_TRACE_LOG) 2>&1 \
		|| (tail -20 $(COLLECT_TRACE_LOG); echo "collect trace: the simulation failed or ran past $(CHECK_SECONDS) s"; false)
	grep "macro pins differ" $(COLLECT_TRACE_LOG)
