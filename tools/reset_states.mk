# the testbench run reset_min from random start states, built through the simulator's Verilator front end
RESET_STATES_DIR = $(BUILD)/reset_states
RESET_STATES ?= 40

.PHONY: reset-states reset-states-negative

reset-states:
	rm -rf $(RESET_STATES_DIR)/current
	mkdir -p $(RESET_STATES_DIR)
	VERILATE="$(POPPY) verilate" PDK_ROOT=$(PDK_ROOT) JOBS=$(THREADS) \
		tests/reset_states/run.sh rtl $(RESET_STATES_DIR)/current $(RESET_STATES) | tee $(RESET_STATES_DIR)/current.txt
	grep -q "^reset states: 0 of $(RESET_STATES) start states failed$$" $(RESET_STATES_DIR)/current.txt

# the clock gates without the reset term, closed during a reset that has no falling edge
reset-states-negative:
	rm -rf $(RESET_STATES_DIR)/negative
	mkdir -p $(RESET_STATES_DIR)/negative
	cp -r rtl $(RESET_STATES_DIR)/negative/rtl
	python3 tests/unit/plant_fault.py $(RESET_STATES_DIR)/negative/rtl/clock_gate.sv \
		'    .SCE  (test_enable | !reset_n),' '    .SCE  (test_enable),'
	VERILATE="$(POPPY) verilate" PDK_ROOT=$(PDK_ROOT) JOBS=$(THREADS) \
		tests/reset_states/run.sh $(RESET_STATES_DIR)/negative/rtl $(RESET_STATES_DIR)/negative/run $(RESET_STATES) \
		| tee $(RESET_STATES_DIR)/negative.txt
	grep -q "^reset states: [1-9][0-9]* of $(RESET_STATES) start states failed$$" $(RESET_STATES_DIR)/negative.txt
