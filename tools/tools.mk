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

# equivalence of the last layout netlist with the RTL, in two proofs
# The timing repair of the layout rebuilds cones of logic, where the stages of synthesis no longer guide the
# proof, so the stages carry it to the synthesized netlist only, and that netlist is proved against the
# layout netlist register by register. eqcheck refuses symbolic links in its paths, so it runs in the real
# folder with its inputs one below.
EQUIV_DIR = $(abspath $(BLOCK_BUILD))/equiv
EQUIV_ODB ?= $(RESULTS)/6_final.odb
EQUIV_SYNTH_ODB ?= $(RESULTS)/1_synth.odb
EQUIV_THREADS ?= 4
EQUIV_SECONDS ?= 600

# the reference names the bits of unpacked arrays as synthesis does (read_rtl -arrays in synth.tcl)
SYNTH_ARRAYS := $(or $(shell sed -n 's/^read_rtl.* -arrays \([a-z]*\).*/\1/p' tools/synth.tcl),words)
EQUIV_NAMES := $(if $(filter bits,$(SYNTH_ARRAYS)),slang,$(if $(filter registers,$(SYNTH_ARRAYS)),flat,verilog))

# keys of both jobs
EQUIV_JOB = "verilog_design1_top: $(DESIGN)" "verilog_design2_top: $(DESIGN)" \
	"liberty_files:" $(patsubst %,"  - 'job/%'",$(notdir $(SLOW_LIBS))) \
	"clock: [clk, ring_clk]" "control_rule: off" "constants: {scan_en: 0}" \
	"threads: $(EQUIV_THREADS)" "budget_wall_s: $(EQUIV_SECONDS)"

.PHONY: equiv
equiv:
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/job
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/job/stages
	cp $(SLOW_LIBS) $(EQUIV_DIR)/job/
	ODB_FILE=$(EQUIV_SYNTH_ODB) NETLIST_OUT=$(EQUIV_DIR)/job/synthesized.v $(LAYPNR) -exit -no_init tools/equiv_netlist.tcl
	ODB_FILE=$(EQUIV_ODB) NETLIST_OUT=$(EQUIV_DIR)/job/layout.v $(LAYPNR) -exit -no_init tools/equiv_netlist.tcl
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --names $(EQUIV_NAMES) --remove-port scan_out \
		-o $(EQUIV_DIR)/job/reference.v $(RTL_FILES)
	printf '%s\n' \
		"input_paths:" \
		"  - ['job/reference.v', 'job/reference.v.boxes']" \
		"  - ['job/synthesized.v', 'job/reference.v.boxes']" \
		$(EQUIV_JOB) \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"reset: {rst_n: 0, ring_rst_n: 0}" \
		"reset_cycles: 4" \
		"hints: ['job/stages']" \
		"report_json: rtl.json" \
		"log_file: rtl.log" > $(EQUIV_DIR)/rtl.yaml
	printf '%s\n' \
		"input_paths:" \
		"  - ['job/synthesized.v']" \
		"  - ['job/layout.v']" \
		$(EQUIV_JOB) \
		"registers: paired" \
		"report_json: layout.json" \
		"log_file: layout.log" > $(EQUIV_DIR)/layout.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config rtl.yaml && $(EQCHECK) --config layout.yaml

# hold repair pads only the ends that miss its margin, in the layout's stages and route repair
export HOLD_REPAIR_ARGS = -hold_missed_only

# the late change on a frozen placement and netlist: the repair moves no cells and rebuilds no logic,
# and its hold repair pads only the ends that miss the margin
ECO_REPAIR_ARGS = -skip_cell_moves -skip_remap
ECO_HOLD_ARGS = $(HOLD_REPAIR_ARGS)
ECO_HOOKS = $(abspath tools/eco_hooks.tcl)
