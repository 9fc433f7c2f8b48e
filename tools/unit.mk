# unit testbenches, built through the simulator's Verilator front end
UNIT_DIR = $(BUILD)/unit

.PHONY: unit

unit:
	rm -rf $(UNIT_DIR)
	VERILATE="$(POPPY) verilate" PDK_ROOT=$(PDK_ROOT) tests/unit/run_all.sh $(UNIT_DIR)
