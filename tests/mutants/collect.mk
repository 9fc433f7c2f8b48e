COLLECT_BUILD ?= $(BUILD)/$(DESIGN)/checks/collect_proof

.PHONY: collect-proof collect-proof-negative

collect-proof:
	tests/mutants/collect_proof.sh proof $(COLLECT_BUILD)

# passes only when the mutant that also moves the first phase load is refuted by a counterexample
collect-proof-negative:
	! tests/mutants/collect_proof.sh negative $(COLLECT_BUILD)
	grep -q "asserted in frame" $(COLLECT_BUILD)/negative/trace.log

