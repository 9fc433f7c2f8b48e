export DESIGN_NAME = pollino_mos
export DESIGN_NICKNAME = pollino_mos
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# netlist and corners
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# scan_en and scan_mode stay untimed by case analysis only in sign-off, so that the layout
# buffers scan_en and repairs hold on the shift paths
export TEST_INPUTS_FREE = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
# the placer swells cells where routes are short of room until demand is this share of capacity; at the
# default of 1.0 it left the crossbar's read-return multiplexer packed at the frame-bank channels' east
# mouths, where run46's global route overflowed by 234 tracks, and at 0.9 the same netlist overflowed by
# 44 (run51) with more setup slack at global route (runs/global_route_overflow.rst)
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# the pins are fixed from the pin table just before pin placement, not in the floorplan, because with
# every pin placed the flow skips the first global placement, and the scan stitching needs its locations
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# clock tree and repair
# the tree step's own repair runs before the constraints know the tree, so repair is redone in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export BLOCK_SDC = $(FLOW_DIR)/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
# buffers and inverters both, or the tree builder keeps to buffers alone wherever two register paths would
# differ in over 16 cells, a rule of a sign-off that this block does not use, at 17% more latency (run41)
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
# the margin is derived in the specification's timing section
export HOLD_SLACK_MARGIN = 0.065

# routing
# the floorplan stores the layer adjustments in the database, so they are set again before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# the repair on global-route parasitics runs in the hook
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# without Metal1 the frame banks' pin channels reached 250% in global routing (runs/)
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# a stage script whose content changed reruns that stage and those after it
# each group of inputs has a stamp holding their hash, rewritten only when the hash changes, so a new
# date alone (a fresh checkout, a touched file) reruns nothing
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS = $(WORK_HOME)/stamps
$(STAMPS)/%.sha1:
	mkdir -p $(STAMPS)
	cat $^ | sha1sum | cmp -s - $@ || (cat $^ | sha1sum > $@)

$(STAMPS)/floorplan.sha1: $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/scan_insert.tcl \
  $(FLOW_DIR)/config.mk
$(STAMPS)/macros.sha1: $(FLOW_DIR)/macros.tcl
$(STAMPS)/stitch.sha1: $(FLOW_DIR)/scan_stitch.tcl
$(STAMPS)/pins.sha1: $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/pin_table.csv
$(STAMPS)/cts.sha1: $(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/post_cts.tcl
$(STAMPS)/grt.sha1: $(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/post_grt.tcl

$(STAGE_RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha1
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/macros.sha1
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(STAMPS)/stitch.sha1
$(STAGE_RESULTS)/3_2_place_iop.odb: $(STAMPS)/pins.sha1
$(STAGE_RESULTS)/4_1_cts.odb: $(STAMPS)/cts.sha1
$(STAGE_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha1
