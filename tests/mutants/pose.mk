POSE_BUILD ?= $(BUILD)/$(DESIGN)/checks/pose_proof

.PHONY: pose-proof pose-proof-negative

pose-proof:
	tests/mutants/pose_proof.sh proof $(POSE_BUILD)

# passes only when the deliberately observable mutant is refuted by a counterexample
pose-proof-negative:
	! tests/mutants/pose_proof.sh negative $(POSE_BUILD)
	grep -q "asserted in frame" $(POSE_BUILD)/negative/trace.log
