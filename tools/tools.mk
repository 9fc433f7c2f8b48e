GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis, with the netlist and the stages that guide equivalence
SYNTHESIZE = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(abspath $(RTL_FILES))" \
	SYNTH_SDC=$(abspath flow/constraints/func.sdc) SYNTH_OUT=$(abspath $(NETLIST)) \
	SYNTH_STAGES=$(abspath $(SYNTH_DIR)/stages) SYNTH_THREADS=$(THREADS) TMPDIR=/tmp \
	$(GATESYN) tools/synth.tcl

# the layout tool runs OpenROAD-flow-scripts in place of openroad
LAYOUT_TOOL = OPENROAD_EXE=$(LAYPNR)

# a stage database as DEF, for openroad and sign-off
ODB_TO_DEF = $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl

# a script of OpenROAD commands on a stage database, outside the stock flow
LAYOUT_SCRIPT = $(LAYPNR) -exit -no_init -threads $(THREADS)

# simulation
SIMULATE = $(POPPY) sim --top $(BENCH_TOP) --seed $(SEED) $(RTL_FILES) $(BENCH_FILES)

# equivalence of the last layout netlist with the RTL
# eqcheck refuses symbolic links in its paths, so it runs in the real folder with its inputs one below
EQUIV_DIR = $(abspath $(BLOCK_BUILD))/equiv
EQUIV_ODB ?= $(RESULTS)/3_6_place_repair_timing.odb

.PHONY: equiv
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/job
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/job/stages
	cp $(SLOW_LIBS) $(EQUIV_DIR)/job/
	ODB_FILE=$(EQUIV_ODB) NETLIST_OUT=$(EQUIV_DIR)/job/layout.v $(LAYPNR) -exit -no_init tools/equiv_netlist.tcl
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		-o $(EQUIV_DIR)/job/reference.v $(RTL_FILES)
	printf '%s\n' \
		"input_paths:" \
		"  - ['job/reference.v', 'job/reference.v.boxes']" \
		"  - ['job/layout.v', 'job/reference.v.boxes']" \
		"verilog_design1_top: $(DESIGN)" \
		"verilog_design2_top: $(DESIGN)" \
		"liberty_files:" $(patsubst %,"  - 'job/%'",$(notdir $(SLOW_LIBS))) \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk, ring_clk]" \
		"control_rule: off" \
		"reset: {rst_n: 0, ring_rst_n: 0}" \
		"reset_cycles: 4" \
		"constants: {scan_en: 0}" \
		"hints: ['job/stages']" \
		"budget_wall_s: 3600" \
		"report_json: equiv.json" > $(EQUIV_DIR)/equiv.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config equiv.yaml
