ECO_BUILD := $(BUILD)/$(DESIGN)_eco
ECO_WORK := $(abspath $(ECO_BUILD)/orfs)
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL := $(ECO_BUILD)/final
# the flow places no metal fill, so 6_1_fill.odb holds nothing that the routed stage lacks
ECO_START := $(RESULTS)/5_route.odb
ECO_FIRST := $(ECO_BUILD)/first_round

# the stock flow's finishing steps on the ECO database, as a variant of its own
ECO_FLOW = $(LAYOUT_TOOL) $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ECO_WORK) FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=eco NUM_CORES=$(THREADS)

# a round of the change: repair with the start's sign-off parasitics, legalize, route what changed
# the repair runs with the test inputs free, as the layout flow does, so that the shift paths get hold repair
ECO_ROUND = PLATFORM_DIR=$(PLATFORM_DIR) ECO_SDC=$(abspath eco/constraints/func.sdc) TEST_INPUTS_FREE=1 \
	ECO_STATE=$(abspath $(ECO_BUILD)/state) ECO_FASTROUTE_TCL=$(abspath flow/fastroute.tcl) \
	MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" $(LAYOUT_SCRIPT) eco/eco.tcl

ECO_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: eco

$(BLOCK_BUILD)/routed.def: $(ECO_START)
	ODB_FILE=$(ECO_START) DEF_FILE=$(abspath $@) $(ODB_TO_DEF)

$(ECO_BUILD)/base_parasitics/slow.spef: $(BLOCK_BUILD)/routed.def flow/extract.tcl
	mkdir -p $(@D)
	EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF_DIR=$(abspath $(@D)) $(EXTRACT) \
		> $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)

# the first round starts from the base and records it
$(ECO_FIRST)/eco.odb: $(ECO_START) $(ECO_BUILD)/base_parasitics/slow.spef eco/eco.tcl \
  eco/constraints/func.sdc flow/constraints/func.sdc flow/fastroute.tcl
	rm -rf $(ECO_BUILD)/state
	mkdir -p $(ECO_FIRST)/reports
	ECO_START_ODB=$(ECO_START) ECO_SPEF_DIR=$(abspath $(ECO_BUILD)/base_parasitics) \
	ECO_REPORTS=$(abspath $(ECO_FIRST)/reports) ECO_RESULT_ODB=$(abspath $@) ECO_RESULT_SDC=$(abspath $(@D))/eco.sdc \
		$(ECO_ROUND) > $(ECO_FIRST)/reports/eco.log 2>&1 || (tail -30 $(ECO_FIRST)/reports/eco.log; false)

$(ECO_FIRST)/eco.def: $(ECO_FIRST)/eco.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(ODB_TO_DEF)

$(ECO_FIRST)/slow.spef: $(ECO_FIRST)/eco.def flow/extract.tcl
	EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF_DIR=$(abspath $(@D)) $(EXTRACT) \
		> $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; false)

# the second round mends what the first round's own wires broke, with their extracted parasitics
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_FIRST)/slow.spef
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_START_ODB=$(abspath $(ECO_FIRST)/eco.odb) ECO_SPEF_DIR=$(abspath $(ECO_FIRST)) \
	ECO_REPORTS=$(abspath $(ECO_REPORTS)) ECO_RESULT_ODB=$@ ECO_RESULT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
		$(ECO_ROUND) > $(ECO_REPORTS)/eco.log 2>&1 || (tail -30 $(ECO_REPORTS)/eco.log; false)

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
