# mutant 102 of the sign-off's draw (103 before release 1.7), lane 2's clock gate held open, against the RTL: every output at every clock
# edge of the testbench's runs from a start of zeros, through the simulator's Verilator front end; the negative
# holds every lane's column gates open, which changes the tiles, and must differ
MUTANT_TRACE_DIR = $(BUILD)/$(DESIGN)/checks/mutant_trace
MUTANT_TRACE_RUN = VERILATE="$(POPPY) verilate" PDK_ROOT=$(PDK_ROOT) JOBS=$(THREADS) tests/mutants/run_output_trace.sh

.PHONY: mutant-trace

mutant-trace:
	rm -rf $(MUTANT_TRACE_DIR)
	mkdir -p $(MUTANT_TRACE_DIR)
	cp -r rtl $(MUTANT_TRACE_DIR)/mutant_rtl
	python3 tests/unit/plant_fault.py $(MUTANT_TRACE_DIR)/mutant_rtl/pollino_mos.sv \
		'      .test_enable (scan_en),\n      .reset_n     (core_rst_n),\n      .gated_clk   (lane_clk[lane])' \
		'      .test_enable (scan_en || lane == 2),\n      .reset_n     (core_rst_n),\n      .gated_clk   (lane_clk[lane])'
	cp -r rtl $(MUTANT_TRACE_DIR)/negative_rtl
	python3 tests/unit/plant_fault.py $(MUTANT_TRACE_DIR)/negative_rtl/warp_lane.sv \
		'        .test_enable (scan_en),\n        .reset_n     (rst_n),\n        .gated_clk   (column_clk)' \
		"        .test_enable (1'b1),\n        .reset_n     (rst_n),\n        .gated_clk   (column_clk)"
	$(MUTANT_TRACE_RUN) rtl $(MUTANT_TRACE_DIR)/original > $(MUTANT_TRACE_DIR)/original.txt
	$(MUTANT_TRACE_RUN) $(MUTANT_TRACE_DIR)/mutant_rtl $(MUTANT_TRACE_DIR)/mutant > $(MUTANT_TRACE_DIR)/mutant.txt
	$(MUTANT_TRACE_RUN) $(MUTANT_TRACE_DIR)/negative_rtl $(MUTANT_TRACE_DIR)/negative > $(MUTANT_TRACE_DIR)/negative.txt
	python3 tests/mutants/compare_traces.py $(MUTANT_TRACE_DIR)/original.txt $(MUTANT_TRACE_DIR)/mutant.txt \
		$(MUTANT_TRACE_DIR)/negative.txt
