MUTANT_PROOFS := $(BUILD)/$(DESIGN)/checks/mutant_proofs
MUTANT_CASES := pass_half multiply_count tile_box frame_parameters
MUTANT_NEGATIVE := tile_scan settings_free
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
