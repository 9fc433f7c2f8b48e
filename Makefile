DESIGN := pollino_mos
BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BLOCK_BUILD := $(BUILD)/$(DESIGN)
SYNTH_DIR := $(BLOCK_BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
WORK_HOME := $(abspath $(BLOCK_BUILD)/orfs)
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/$(DESIGN)/base

include tools/tools.mk
include tools/checks.mk
include handoff.mk
include eco/eco.mk
include tests/mutants/proofs.mk
include tests/mutants/pose.mk
include tests/mutants/collect.mk
include tests/equiv/equiv.mk
include tools/unit.mk
include tools/gate.mk
include tools/reset_states.mk
include tools/mutant_trace.mk
include tests/rdc/rdc.mk

# the netlist comes from synthesis, so the flow never remakes its own
FLOW = $(LAYOUT_TOOL) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final final-timing route-checks ci check-floorplan signoff own-checks own-checks-eco

synth: $(NETLIST)

# inputs are compared by content: a stamp holds their hash and gets a new date only when it changes
STAMPS := $(BLOCK_BUILD)/stamps
$(STAMPS)/%.sha1:
	mkdir -p $(STAMPS)
	cat $^ | sha1sum | cmp -s - $@ || (cat $^ | sha1sum > $@)

$(STAMPS)/rtl.sha1: $(RTL_FILES) flow/constraints/func.sdc tools/synth.tcl
$(STAMPS)/netlist.sha1: $(NETLIST)
$(STAMPS)/layout_sdc.sha1: flow/constraints/func.sdc

$(NETLIST): $(STAMPS)/rtl.sha1
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# a netlist or constraints of new content restart the layout from its first stage
# the constraints once restarted only the synthesis, and the layout kept the copy that it had (run40)
$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sha1 $(STAMPS)/layout_sdc.sha1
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

# parasitics of a routed DEF, as sign-off extracts them
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
EXTRACT = PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_RULES=$(RCX_RULES) openroad -exit -no_init -threads $(THREADS) flow/extract.tcl

# the routed layout is repaired on those parasitics and routed again where it changed, and the finishing
# stages take the result in place of the router's; a second round repairs on the parasitics of the first
# round's own new wires, which detour more than the repair estimates
REPAIR_DIR := $(BLOCK_BUILD)/route_repair
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/config.mk)
define route_repair_round
	mkdir -p $(2)
	ODB_FILE=$(1) DEF_FILE=$(abspath $(2))/routed.def $(ODB_TO_DEF)
	EXTRACT_DEF=$(2)/routed.def EXTRACT_SPEF_DIR=$(2) $(EXTRACT) > $(2)/extract.log 2>&1
	REPAIR_ODB_IN=$(1) REPAIR_ODB_OUT=$(2)/repaired.odb REPAIR_SPEF_DIR=$(2) \
		REPAIR_SDC=$(abspath flow/constraints/func.sdc) TEST_INPUTS_FREE=1 REPAIR_REPORTS=$(2) \
		REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" FILL_CELLS="$(FILL_CELLS)" \
		$(LAYOUT_SCRIPT) flow/route_repair.tcl > $(2)/route_repair.log 2>&1 \
		|| (tail -20 $(2)/route_repair.log; false)
	grep "^route repair" $(2)/route_repair.log
endef
$(STAMPS)/route_repair.sha1: flow/route_repair.tcl flow/extract.tcl flow/constraints/func.sdc
$(RESULTS)/5_4_route_repair.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/route_repair.sha1
	rm -rf $(REPAIR_DIR)
	$(call route_repair_round,$(RESULTS)/5_3_fillcell.odb,$(REPAIR_DIR)/round1)
	$(call route_repair_round,$(REPAIR_DIR)/round1/repaired.odb,$(REPAIR_DIR)/round2)
	cp $(REPAIR_DIR)/round2/repaired.odb $@
	cp $@ $(RESULTS)/5_route.odb

# margins kept in hand for the finishing stages and the timer's differences from sign-off
REPAIR_SETUP_MARGIN ?= 0.03
REPAIR_HOLD_MARGIN ?= 0.03

route: cts
	$(FLOW) route
	$(MAKE) $(RESULTS)/5_4_route_repair.odb
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(abspath $(BLOCK_BUILD))/routed.def $(ODB_TO_DEF)

FINAL := $(BLOCK_BUILD)/final
final: route
	$(FLOW) finish
	mkdir -p $(FINAL)
	ODB_FILE=$(RESULTS)/6_final.odb DEF_FILE=$(abspath $(FINAL))/$(DESIGN).def $(ODB_TO_DEF)
	cp $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(FINAL)/$(DESIGN).v
	$(MAKE) final-timing

# the final layout timed by mode and corner on sign-off's parasitics, one corner a session as sign-off does
FINAL_TIMING := $(FINAL)/timing
TIMING_RUN = TIMING_ODB=$(RESULTS)/6_final.odb $(LAYOUT_SCRIPT) flow/final_timing.tcl
final-timing:
	rm -rf $(FINAL_TIMING)
	mkdir -p $(FINAL_TIMING)
	EXTRACT_DEF=$(FINAL)/$(DESIGN).def EXTRACT_SPEF_DIR=$(FINAL_TIMING) $(EXTRACT) > $(FINAL_TIMING)/extract.log 2>&1
	for mode in func shift; do \
		TIMING_MODE=$$mode TIMING_CORNER=slow TIMING_LIBS="$(SLOW_LIBS)" TIMING_SPEF=$(FINAL_TIMING)/slow.spef \
			TIMING_SDC=flow/constraints/$$mode.sdc $(TIMING_RUN) > $(FINAL_TIMING)/$${mode}_slow.log 2>&1 & \
		TIMING_MODE=$$mode TIMING_CORNER=fast TIMING_LIBS="$(FAST_LIBS)" TIMING_SPEF=$(FINAL_TIMING)/fast.spef \
			TIMING_SDC=flow/constraints/$$mode.sdc $(TIMING_RUN) > $(FINAL_TIMING)/$${mode}_fast.log 2>&1 & \
	done; wait
	grep -h "^final timing" $(FINAL_TIMING)/*.log | tee $(FINAL_TIMING)/summary.txt
	test $$(wc -l < $(FINAL_TIMING)/summary.txt) -eq 4

check-floorplan:
	CHECK_DEF=$(BLOCK_BUILD)/placed.def CHECK_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_init scripts/check_floorplan.tcl

# the routed layout: no unrouted net, and no router violation, negative slack or global-route overflow over 204
# tracks that signoff/pending doesn't list; overflow is judged at the first global route and after each repair
CONGESTION_REPORTS := congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt \
	congestion_post_recover_power.rpt
route-checks:
	CHECK_DEF=$(FINAL)/$(DESIGN).def FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init scripts/check_routed.tcl \
		> $(FINAL)/routed_nets.txt 2>&1
	python3 scripts/route_checks.py --timing $(FINAL_TIMING)/summary.txt --routed $(FINAL)/routed_nets.txt \
		--drc $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/base/5_route_drc.rpt $(REPAIR_DIR)/round2/route_repair_drc.rpt \
		--congestion $(addprefix $(WORK_HOME)/reports/ihp-sg13g2/$(DESIGN)/base/,$(CONGESTION_REPORTS)) \
		--pending signoff/pending

# cell area of the last layout by class and by the stage that added each cell, and its repair buffers by the
# nets that they buffer
AREA_DIR := $(BLOCK_BUILD)/area
AREA_STAGES := 1_synth 2_1_floorplan 3_3_place_gp 3_4_place_resized 3_6_place_repair_timing 4_1_cts 5_1_grt 5_2_route
.PHONY: area-table
area-table:
	rm -rf $(AREA_DIR)
	mkdir -p $(AREA_DIR)
	for stage in $(AREA_STAGES); do \
		AREA_ODB=$(RESULTS)/$$stage.odb AREA_OUT=$(abspath $(AREA_DIR))/$$stage.txt \
			$(LAYOUT_SCRIPT) scripts/area_dump.tcl > $(AREA_DIR)/$$stage.log 2>&1 || exit 1; \
	done
	for round in 1 2; do \
		AREA_ODB=$(REPAIR_DIR)/round$$round/repaired.odb AREA_OUT=$(abspath $(AREA_DIR))/route_repair_round$$round.txt \
			$(LAYOUT_SCRIPT) scripts/area_dump.tcl > $(AREA_DIR)/route_repair_round$$round.log 2>&1 || exit 1; \
	done
	AREA_ODB=$(REPAIR_DIR)/round2/repaired.odb AREA_OUT=$(abspath $(AREA_DIR))/buffers.txt \
		$(LAYOUT_SCRIPT) scripts/buffer_nets.tcl > $(AREA_DIR)/buffers.log 2>&1
	python3 scripts/area_table.py $(AREA_DIR) --buffers $(AREA_DIR)/buffers.txt --names $(AREA_DIR)/names \
		| tee $(AREA_DIR)/area_table.txt

# registers behind a hold multiplexer in the synthesized netlist, by unit and enable, with the share of the final
# layout's buffers on each enable and the enable's activity in the workload run
ENABLE_DIR ?= $(BLOCK_BUILD)/enable_groups
ENABLE_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ENABLE_ODB ?= $(RESULTS)/6_final.odb
ENABLE_SURVEY ?=
.PHONY: enable-groups enable-groups-test

# a known pair of hold registers and a counter must give one group of two, and a broken feedback one register
enable-groups-test:
	python3 scripts/enable_groups.py groups tests/enable_groups/holds.v --liberty $(ENABLE_LIBERTY) --expect 2,1
	python3 scripts/enable_groups.py groups tests/enable_groups/holds_broken.v --liberty $(ENABLE_LIBERTY) --expect 2,1 \
		2>&1 | grep "expected 2 hold registers in 1 groups, found 1 in 1"

enable-groups: enable-groups-test enable-activity
	rm -rf $(ENABLE_DIR)
	mkdir -p $(ENABLE_DIR)
	AREA_ODB=$(ENABLE_ODB) AREA_OUT=$(abspath $(ENABLE_DIR))/buffers.txt \
		$(LAYOUT_SCRIPT) scripts/buffer_nets.tcl > $(ENABLE_DIR)/buffers.log 2>&1
	python3 scripts/enable_groups.py groups $(NETLIST) --liberty $(ENABLE_LIBERTY) --buffers $(ENABLE_DIR)/buffers.txt \
		$(if $(ENABLE_SURVEY),--survey $(ENABLE_SURVEY)) --activity $(ENABLE_ACTIVITY_DIR)/workload.log \
		--activity-status $(ENABLE_ACTIVITY_DIR)/workload.status --out $(ENABLE_DIR) --rows 80 \
		> $(ENABLE_DIR)/enable_groups.txt
	head -3 $(ENABLE_DIR)/enable_groups.txt

# the clock power that the register gates save on the workload, estimated from the previous release's sign-off power
# of the same registers and their leaf clock cells, in the share of cycles that each gate's activity saves;
# GATE_POWER_BEFORE names that release's sign-off folder and final netlist, GATE_POWER_AFTER this one's sign-off
# folder for the measured power beside it
GATE_POWER_BEFORE ?=
GATE_POWER_BEFORE_NETLIST ?=
GATE_POWER_AFTER ?=
.PHONY: gate-power
gate-power: gate-activity
	test -n "$(GATE_POWER_BEFORE)" -a -n "$(GATE_POWER_BEFORE_NETLIST)" || { echo "gate-power: set GATE_POWER_BEFORE and GATE_POWER_BEFORE_NETLIST"; exit 1; }
	python3 scripts/gate_power.py estimate --activity $(GATE_ACTIVITY_DIR)/activity.txt --netlist $(FINAL)/$(DESIGN).v \
		--before-netlist $(GATE_POWER_BEFORE_NETLIST) --before-power $(GATE_POWER_BEFORE)/power/instances.tsv \
		$(if $(GATE_POWER_AFTER),--after-power $(GATE_POWER_AFTER)/power/instances.tsv) \
		--packed held_data:4:64 --packed word_buffer:4:64 --packed waiting:2:35 | tee $(GATE_ACTIVITY_DIR)/estimate.txt

# clock gates: enable slack at the gates, and every clock net's slew against the late change's limit
GATES_DIR := $(BLOCK_BUILD)/clock_gates
GATES_ODB ?= $(RESULTS)/4_1_cts.odb
GATES_SPEF_DIR ?=
GATES_SLEW_LIMIT ?= 0.8
.PHONY: clock-gates
clock-gates:
	rm -rf $(GATES_DIR)
	mkdir -p $(GATES_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TEST_INPUTS_FREE=1 \
		GATES_SDC=flow/constraints/func.sdc GATES_ODB=$(GATES_ODB) GATES_SPEF_DIR=$(GATES_SPEF_DIR) \
		GATES_OUT=$(abspath $(GATES_DIR)) GATES_SLEW_LIMIT=$(GATES_SLEW_LIMIT) \
		$(LAYOUT_SCRIPT) scripts/clock_gates.tcl > $(GATES_DIR)/clock_gates.log 2>&1 \
		|| (tail -20 $(GATES_DIR)/clock_gates.log; false)
	grep -h "clock gates:\|clock nets:" $(GATES_DIR)/clock_gates.log
	sed -n 5,9p $(GATES_DIR)/enables.txt

# how hold slack moves from the tree stage's estimate to the routed layout's extraction, end by end
HOLD_GAP_DIR := $(BLOCK_BUILD)/hold_gap
HOLD_ENDS = PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TEST_INPUTS_FREE=1 \
	HOLD_SDC=flow/constraints/func.sdc $(LAYOUT_SCRIPT) scripts/hold_ends.tcl
.PHONY: hold-gap
hold-gap:
	rm -rf $(HOLD_GAP_DIR)
	mkdir -p $(HOLD_GAP_DIR)
	HOLD_ODB=$(RESULTS)/4_1_cts.odb HOLD_SPEF_DIR= HOLD_OUT=$(HOLD_GAP_DIR)/tree.txt $(HOLD_ENDS) \
		> $(HOLD_GAP_DIR)/tree.log 2>&1 & \
	HOLD_ODB=$(RESULTS)/5_3_fillcell.odb HOLD_SPEF_DIR=$(REPAIR_DIR)/round1 HOLD_OUT=$(HOLD_GAP_DIR)/routed.txt $(HOLD_ENDS) \
		> $(HOLD_GAP_DIR)/routed.log 2>&1 & \
	wait
	python3 scripts/hold_gap.py $(HOLD_GAP_DIR)/tree.txt $(HOLD_GAP_DIR)/routed.txt | tee $(HOLD_GAP_DIR)/hold_gap.txt

# what each group of repair buffers buys: the tree stage's timing and limit violations with the group taken out
WORTH_GROUPS := scan_en high_fanout_control frame_bank_channels_and_mouths crossbar other_logic
.PHONY: buffer-worth
buffer-worth:
	for group in $(WORTH_GROUPS); do \
		PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIBS)" FAST_LIB_FILES="$(FAST_LIBS)" TEST_INPUTS_FREE=1 \
			WORTH_ODB=$(RESULTS)/4_1_cts.odb WORTH_SDC=flow/constraints/func.sdc WORTH_NAMES=$(AREA_DIR)/names/$$group.txt \
			$(LAYOUT_SCRIPT) scripts/buffer_worth.tcl > $(AREA_DIR)/worth_$$group.log 2>&1 & \
	done; wait
	for group in $(WORTH_GROUPS); do \
		grep -c "^buffer worth" $(AREA_DIR)/worth_$$group.log | grep -qx 2 || { echo "buffer worth: $$group gave no figures"; exit 1; }; \
		echo "$$group"; grep "^buffer worth" $(AREA_DIR)/worth_$$group.log; \
	done | tee $(AREA_DIR)/buffer_worth.txt

# the surviving mutants of the sign-off's draw: proofs that they change no output, each also seen to
# fail on an observable change, and the phase CORDIC mutant over every input
.PHONY: survivors cordic-reach
survivors: mutant-proofs pose-proof collect-proof cordic-mutant cordic-reach mutant-proofs-negative \
	pose-proof-negative collect-proof-negative collect-trace frame-store-proof frame-store-proof-negative \
	status-trace status-trace-negative mutant-trace

# no window row that the bearing pass can write feeds the range pass a bin that the CORDIC mutant changes
cordic-reach:
	python3 tests/mutants/cordic_reach.py bounds
	python3 tests/mutants/cordic_tree.py

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants
	$(MAKE) unit
	$(MAKE) rdc rdc-negative
	$(MAKE) ring-gate ring-gate-negative
	$(MAKE) reset-states reset-states-negative
	$(MAKE) four-state latency guarantees
	$(MAKE) -j 4 survivors
	$(MAKE) final
	signoff run signoff/$(DESIGN).toml --early $(BLOCK_BUILD)/placed.def
	$(MAKE) check-floorplan
	$(MAKE) utilization DEF=$(BLOCK_BUILD)/placed.def
	$(MAKE) route-checks
	$(MAKE) equiv

# the whole sign-off of the final layout, then the project's own checks on it
# both revisions: the base, then the late change on its routed database
signoff: final
	signoff run signoff/$(DESIGN).toml --record
	$(MAKE) own-checks
	$(MAKE) eco
	signoff run signoff/$(DESIGN)_eco.toml --record
	$(MAKE) own-checks-eco

own-checks:
	$(MAKE) route-checks
	$(MAKE) scan-sim SCAN_NETLIST=$(FINAL)/$(DESIGN).v
	$(MAKE) four-state
	$(MAKE) latency
	$(MAKE) utilization DEF=$(FINAL)/$(DESIGN).def

own-checks-eco:
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v CHECKS_DIR=$(ECO_BUILD)/checks
	$(MAKE) utilization DEF=$(ECO_FINAL)/$(DESIGN).def BASE_DEF=$(FINAL)/$(DESIGN).def
	python3 scripts/hold_buffers.py $(ECO_FINAL)/$(DESIGN).def $(ECO_REPORTS)/hold_cells.txt $(ECO_LEFS)
