EQUIV_RTL_BUILD ?= $(BUILD)/$(DESIGN)/checks/equiv_rtl

.PHONY: equiv-rtl equiv-rtl-negative

# release 1.3's gated RTL against release 1.2's, with every clock gate taken as a load enable
equiv-rtl:
	tests/equiv/gating_proof.sh proof $(EQUIV_RTL_BUILD)

# passes only when the copy whose held_data gates open a cycle early is refuted by a difference
equiv-rtl-negative:
	! tests/equiv/gating_proof.sh negative $(EQUIV_RTL_BUILD)
	grep -q "^Networks are NOT EQUIVALENT" $(EQUIV_RTL_BUILD)/negative/cec.log
