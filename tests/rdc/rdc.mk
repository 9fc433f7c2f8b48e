# reset-domain crossing check on the RTL as Yosys reads it, and the same check on planted faults, each of
# which must fail it
RDC_DIR = $(BUILD)/rdc

.PHONY: rdc rdc-negative
rdc:
	rm -rf $(RDC_DIR)/current
	mkdir -p $(RDC_DIR)/current
	printf '%s\n' 'read_slang --ignore-assertions --top rdc_top $(RTL_FILES) tests/rdc/boxes.sv tests/rdc/functional_top.sv' \
		'hierarchy -top rdc_top' 'proc' 'flatten' 'opt -fast -nodffe -nosdff' 'memory' 'opt -nodffe -nosdff' 'opt_clean' \
		'write_json $(RDC_DIR)/current/netlist.json' > $(RDC_DIR)/current/netlist.ys
	yosys -q -l $(RDC_DIR)/current/netlist.log -s $(RDC_DIR)/current/netlist.ys > /dev/null
	python3 tests/rdc/rdc_check.py $(RDC_DIR)/current/netlist.json tests/rdc/rules.toml > $(RDC_DIR)/current/check.log; \
		status=$$?; cat $(RDC_DIR)/current/check.log; exit $$status

rdc-negative:
	python3 tests/rdc/negative.py $(RDC_DIR)/negative
