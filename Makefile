DESIGN := pollino_mos
BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BLOCK_BUILD := $(BUILD)/$(DESIGN)
SYNTH_DIR := $(BLOCK_BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
WORK_HOME := $(abspath $(BLOCK_BUILD)/orfs)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base

include tools/tools.mk
include tools/checks.mk

# the netlist comes from synthesis, so the flow never remakes its own
FLOW = $(LAYOUT_TOOL) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final ci check-floorplan signoff own-checks

synth: $(NETLIST)

# inputs are compared by content: a stamp holds their hash and gets a new date only when it changes
STAMPS := $(BLOCK_BUILD)/stamps
$(STAMPS)/%.sha1:
	mkdir -p $(STAMPS)
	cat $^ | sha1sum | cmp -s - $@ || (cat $^ | sha1sum > $@)

$(STAMPS)/rtl.sha1: $(RTL_FILES) flow/constraints/func.sdc tools/synth.tcl
$(STAMPS)/netlist.sha1: $(NETLIST)

$(NETLIST): $(STAMPS)/rtl.sha1
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# a netlist of new content restarts the layout from its first stage
$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sha1
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@
	cp flow/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

floorplan: $(RESULTS)/1_2_yosys.v
	$(FLOW) floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(abspath $(BLOCK_BUILD))/floorplan.def $(ODB_TO_DEF)

# timing is judged after the placement stage's own setup repair
place: floorplan
	$(FLOW) place
	$(FLOW) place_repair_timing
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$(abspath $(BLOCK_BUILD))/global_placed.def $(ODB_TO_DEF)
	ODB_FILE=$(RESULTS)/3_6_place_repair_timing.odb DEF_FILE=$(abspath $(BLOCK_BUILD))/placed.def $(ODB_TO_DEF)

# the tree starts from the repaired placement
cts: place
	cp -p $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(FLOW) cts
	ODB_FILE=$(RESULTS)/4_cts.odb DEF_FILE=$(abspath $(BLOCK_BUILD))/cts.def $(ODB_TO_DEF)

route: cts
	$(FLOW) route
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(abspath $(BLOCK_BUILD))/routed.def $(ODB_TO_DEF)

FINAL := $(BLOCK_BUILD)/final
final: route
	$(FLOW) finish
	mkdir -p $(FINAL)
	ODB_FILE=$(RESULTS)/6_final.odb DEF_FILE=$(abspath $(FINAL))/$(DESIGN).def $(ODB_TO_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(FINAL)/$(DESIGN).v

check-floorplan:
	CHECK_DEF=$(BLOCK_BUILD)/placed.def CHECK_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init scripts/check_floorplan.tcl

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) four-state latency
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(BLOCK_BUILD)/placed.def
	$(MAKE) check-floorplan
	$(MAKE) utilization DEF=$(BLOCK_BUILD)/placed.def

# the whole sign-off of the final layout, then the project's own checks on it
signoff: final
	signoff run signoff/$(DESIGN).toml
	$(MAKE) own-checks

own-checks:
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL)/$(DESIGN).v
	$(MAKE) four-state
	$(MAKE) latency
	$(MAKE) utilization DEF=$(FINAL)/$(DESIGN).def
