MUTANT_PROOFS := $(BUILD)/$(DESIGN)/checks/mutant_proofs
MUTANT_CASES := pass_half multiply_count tile_box frame_parameters scan_bypass
MUTANT_NEGATIVE := tile_scan settings_free scan_free
MUTANT_TIME ?= 600

.PHONY: mutant-proofs mutant-proofs-negative $(MUTANT_CASES:%=mutant-proof-%) $(MUTANT_NEGATIVE:%=mutant-negative-%)

mutant-proofs: $(MUTANT_CASES:%=mutant-proof-%)

$(MUTANT_CASES:%=mutant-proof-%): mutant-proof-%:
	python3 tests/mutants/mutant_proofs.py $* --out $(MUTANT_PROOFS) --time-limit $(MUTANT_TIME)

# each of these must be stopped by a counterexample, which the check reports as exit code 1
mutant-proofs-negative: $(MUTANT_NEGATIVE:%=mutant-negative-%)

$(MUTANT_NEGATIVE:%=mutant-negative-%): mutant-negative-%:
	python3 tests/mutants/mutant_proofs.py $* --out $(MUTANT_PROOFS)/negative --time-limit $(MUTANT_TIME); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL $*: no counterexample (exit $$status)"; exit 1; fi; \
	echo "PASS $*: the check found the counterexample"

# frame store, bank 7's address bit 1 inverted for every access
FRAME_STORE_BUILD ?= $(BUILD)/$(DESIGN)/checks/frame_store_proof

.PHONY: frame-store-proof frame-store-proof-negative

frame-store-proof:
	tests/mutants/frame_store_proof.sh proof $(FRAME_STORE_BUILD)

# the flip on reads alone must fail at the macro pins, and a stuck address bit in the macro model
frame-store-proof-negative:
	! tests/mutants/frame_store_proof.sh negative $(FRAME_STORE_BUILD)
	grep -q "NOT EQUIVALENT" $(FRAME_STORE_BUILD)/negative/pins.log
	grep -q "asserted in frame" $(FRAME_STORE_BUILD)/negative/trace.log
	! tests/mutants/frame_store_proof.sh stuck $(FRAME_STORE_BUILD)
	grep -q "^Networks are equivalent" $(FRAME_STORE_BUILD)/stuck/outputs.log
	grep -q "asserted in frame" $(FRAME_STORE_BUILD)/stuck/trace.log

# status request of the configuration ring, observable at ring_dout
# both copies of the unit run side by side at every ring clock phase that the testbench's seeds give
STATUS_TRACE_BUILD ?= $(BUILD)/$(DESIGN)/checks/status_trace
STATUS_TRACE_SEEDS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
STATUS_TRACE_TARGETS := status-trace status-trace-unchanged status-trace-late

$(STATUS_TRACE_TARGETS): BENCH_TOP = status_trace_tb
$(STATUS_TRACE_TARGETS): SEED = 1
$(STATUS_TRACE_TARGETS): RTL_FILES = rtl/config_ring.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv
$(STATUS_TRACE_TARGETS): BENCH_FILES = tests/mutants/status_trace_tb.sv $(STATUS_TRACE_BUILD)/$@/config_ring_mutant.sv \
	$(KIT_MODELS)

define status_trace_runs
	rm -rf $(STATUS_TRACE_BUILD)/$@
	tests/mutants/status_mutant.sh $(1) $(STATUS_TRACE_BUILD)/$@
	for seed in $(STATUS_TRACE_SEEDS); do \
		timeout $(CHECK_SECONDS) $(SIMULATE) +seed=$$seed $(2) < /dev/null > $(STATUS_TRACE_BUILD)/$@/seed$$seed.log 2>&1; \
		echo $$? > $(STATUS_TRACE_BUILD)/$@/seed$$seed.status; \
	done
endef

.PHONY: $(STATUS_TRACE_TARGETS) status-trace-negative

status-trace:
	$(call status_trace_runs,mutant,)
	python3 tests/mutants/status_trace.py $(STATUS_TRACE_BUILD)/$@ $(STATUS_TRACE_SEEDS)

# an unchanged copy must show no difference (exit 1), and the mutant a late one when the bound is 40 cycles (exit 3)
status-trace-negative: status-trace-unchanged status-trace-late

status-trace-unchanged:
	$(call status_trace_runs,unchanged,)
	python3 tests/mutants/status_trace.py $(STATUS_TRACE_BUILD)/$@ $(STATUS_TRACE_SEEDS); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL $@: no report of an unchanged copy (exit $$status)"; exit 1; fi; \
	echo "PASS $@: the check found no difference"

status-trace-late:
	$(call status_trace_runs,mutant,+still_cycles=40)
	python3 tests/mutants/status_trace.py $(STATUS_TRACE_BUILD)/$@ $(STATUS_TRACE_SEEDS); \
	status=$$?; \
	if [ $$status -ne 3 ]; then echo "FAIL $@: no report of a late difference (exit $$status)"; exit 1; fi; \
	echo "PASS $@: the check found the late difference"
