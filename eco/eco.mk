ECO_BUILD := $(BUILD)/$(DESIGN)_eco
ECO_WORK := $(abspath $(ECO_BUILD)/orfs)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL := $(ECO_BUILD)/final
# the flow places no metal fill, so 6_1_fill.odb holds nothing that the routed stage lacks
ECO_START := $(RESULTS)/5_route.odb

# the stock flow's finishing steps on the ECO database, as a variant of its own
ECO_FLOW = $(LAYOUT_TOOL) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ECO_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(THREADS)

# a round of the change: repair with the start's sign-off parasitics, legalize, route what changed
# the repair runs with the test inputs free, as the layout flow does, so that the shift paths get hold repair
ECO_ROUND = PLATFORM_DIR=$(PLATFORM_DIR) ECO_SDC=$(abspath eco/constraints/func.sdc) TEST_INPUTS_FREE=1 \
	ECO_STATE=$(abspath $(ECO_BUILD)/state) ECO_FASTROUTE_TCL=$(abspath flow/fastroute.tcl) ECO_EXTRACT_RULES=$(RCX_RULES) \
	MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_HOOKS=$(ECO_HOOKS) $(LAYOUT_SCRIPT) eco/eco.tcl

ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: eco

$(BLOCK_BUILD)/routed.def: $(ECO_START)
	ODB_FILE=$(ECO_START) DEF_FILE=$(abspath $@) $(ODB_TO_DEF)

$(ECO_BUILD)/base_parasitics/slow.spef: $(BLOCK_BUILD)/routed.def flow/extract.tcl
	mkdir -p $(@D)
	EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF_DIR=$(abspath $(@D)) $(EXTRACT) \
		> $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)

# every clock net of the routed base within the change's transition limit before the change starts, since
# the change keeps the tree and cannot mend a clock net
$(ECO_BUILD)/clock_gates.log: $(ECO_START) $(ECO_BUILD)/base_parasitics/slow.spef scripts/clock_gates.tcl
	$(MAKE) clock-gates GATES_ODB=$(ECO_START) GATES_SPEF_DIR=$(abspath $(ECO_BUILD)/base_parasitics) GATES_SLEW_LIMIT=0.8
	cp $(GATES_DIR)/clock_gates.log $@

# rounds of the change, each on the parasitics extracted from the one before
# a round times its own nets on global routes and again once routed, and repairs what their detours left
# before it ends, but the router also moves its neighbours, so each round's result is extracted and timed as
# sign-off extracts it; the change ends with the first result that the next round finds clean (no slew over
# the limit, setup and hold slack of ECO_CLEAN_SLACK or more), and fails if ECO_ROUNDS pass without one
# each round's figures are collected in rounds.rpt, also when the change fails
ECO_ROUNDS ?= 6
ECO_CLEAN_SLACK ?= 0.02
# the rounds repeat exactly only at a fixed thread count, and were judged at four
$(ECO_RESULTS)/6_1_fill.odb: override THREADS = 4
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) $(ECO_BUILD)/base_parasitics/slow.spef $(ECO_BUILD)/clock_gates.log eco/eco.tcl $(ECO_HOOKS) \
  eco/constraints/func.sdc flow/constraints/func.sdc flow/fastroute.tcl flow/extract.tcl
	rm -rf $(ECO_BUILD)/state $(ECO_BUILD)/round_* $(ECO_BUILD)/rounds.rpt $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	start=$(ECO_START); parasitics=$(abspath $(ECO_BUILD)/base_parasitics); sdc=""; \
	rounds=$(abspath $(ECO_BUILD))/rounds.rpt; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		dir=$(abspath $(ECO_BUILD))/round_$$round; mkdir -p $$dir/reports; \
		ECO_START_ODB=$$start ECO_SPEF_DIR=$$parasitics ECO_REPORTS=$$dir/reports ECO_CLEAN_SLACK=$(ECO_CLEAN_SLACK) \
		ECO_RESULT_ODB=$$dir/eco.odb ECO_RESULT_SDC=$$dir/eco.sdc \
			$(ECO_ROUND) > $$dir/reports/eco.log 2>&1 || { tail -30 $$dir/reports/eco.log; exit 1; }; \
		echo "round $$round" >> $$rounds; \
		grep "^eco" $$dir/reports/eco.log | tee -a $$rounds | grep "^eco round"; \
		if [ -e $$dir/reports/eco_changes.rpt ]; then sed 's/^/  /' $$dir/reports/eco_changes.rpt >> $$rounds; fi; \
		if [ -e $$dir/reports/clean ]; then break; fi; \
		ODB_FILE=$$dir/eco.odb DEF_FILE=$$dir/eco.def $(ODB_TO_DEF) > $$dir/def.log 2>&1 || exit 1; \
		EXTRACT_DEF=$$dir/eco.def EXTRACT_SPEF_DIR=$$dir $(EXTRACT) > $$dir/extract.log 2>&1 \
			|| { tail -20 $$dir/extract.log; exit 1; }; \
		start=$$dir/eco.odb; parasitics=$$dir; sdc=$$dir/eco.sdc; last=$$dir; \
	done; \
	test -n "$$sdc" || { echo "eco: the first round made no change"; exit 1; }; \
	if [ ! -e $$dir/reports/clean ]; then echo "eco: not clean after $(ECO_ROUNDS) rounds, see $$rounds"; exit 1; fi; \
	cp -r $$last/reports $(ECO_REPORTS); cp $$rounds $(ECO_REPORTS)/rounds.rpt; \
	if [ -e $$dir/reports/clean ]; then cp $$dir/reports/slew_before.rpt $(ECO_REPORTS)/slew_final.rpt; \
		cp $$dir/reports/timing_before.rpt $(ECO_REPORTS)/timing_final.rpt; fi; \
	cp $$sdc $(ECO_RESULTS)/6_1_fill.sdc; cp $$start $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

eco: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_FINAL)
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(abspath $(ECO_FINAL))/$(DESIGN).def $(ODB_TO_DEF)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL)/$(DESIGN).odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(DESIGN).v
	python3 scripts/hold_buffers.py $(ECO_FINAL)/$(DESIGN).def $(ECO_REPORTS)/hold_cells.txt $(ECO_LEFS) \
		> $(ECO_REPORTS)/hold_buffers.rpt; status=$$?; cat $(ECO_REPORTS)/hold_buffers.rpt; exit $$status
