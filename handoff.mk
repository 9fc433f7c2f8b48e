HANDOFF := $(BUILD)/handoff
HANDOFF_SCRIPTS := flow/handoff

# corners of the views, named as sign-off names them
slow_1p08V_125C_LIBS := $(SLOW_LIBS)
fast_1p32V_m40C_LIBS := $(FAST_LIBS)
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# one timing model for each mode at each corner
# $(1) folder, $(2) mode, $(3) corner, $(4) database
define handoff_model
$(1)/$(DESIGN)_$(2)_$(3).lib: $(1)/$(DESIGN)_$(2).sdc $(1)/$(DESIGN)_$(3).spef $(4) $(HANDOFF_SCRIPTS)/timing_model.tcl
	HANDOFF_LIBS="$$($(3)_LIBS)" HANDOFF_ODB=$(4) HANDOFF_SDC=$(1)/$(DESIGN)_$(2).sdc \
		HANDOFF_SPEF=$(1)/$(DESIGN)_$(3).spef HANDOFF_WORK=$(1)/work HANDOFF_CELL=$(DESIGN) \
		HANDOFF_LIBRARY=$(DESIGN)_$(2)_$(3) HANDOFF_LIB=$$@ \
		$$(LAYOUT_SCRIPT) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(1)/work/$(2)_$(3).log 2>&1 \
		|| (tail -20 $(1)/work/$(2)_$(3).log; false)
endef

# the constraints of one mode, with the sign-off helper's reference registers written out
# $(1) folder, $(2) mode, $(3) source constraints, $(4) database
define handoff_mode
$(1)/$(DESIGN)_$(2).sdc: $(3) $(1)/$(DESIGN)_slow_1p08V_125C.spef $(1)/$(DESIGN)_fast_1p32V_m40C.spef $(4) \
		$(HANDOFF_SCRIPTS)/constraints.tcl
	HANDOFF_SLOW_LIBS="$$(slow_1p08V_125C_LIBS)" HANDOFF_FAST_LIBS="$$(fast_1p32V_m40C_LIBS)" HANDOFF_ODB=$(4) \
		HANDOFF_SLOW_SPEF=$(1)/$(DESIGN)_slow_1p08V_125C.spef HANDOFF_FAST_SPEF=$(1)/$(DESIGN)_fast_1p32V_m40C.spef \
		HANDOFF_SOURCE_SDC=$(3) HANDOFF_SDC=$$@ \
		$$(LAYOUT_SCRIPT) $(HANDOFF_SCRIPTS)/constraints.tcl > $(1)/work/$(2).log 2>&1 \
		|| (tail -20 $(1)/work/$(2).log; false)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(1),$(2),$(corner),$(4))))
endef

# every view of one revision
# $(1) revision, $(2) final folder, $(3) database, $(4) constraints of each mode (MODE.sdc)
define handoff_revision
$(1)_MODES := $(basename $(notdir $(4)))
$(1)_MODELS := $$(foreach mode,$$($(1)_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$$(mode)_$$(corner).lib))
$(1)_VIEWS := $(HANDOFF)/$(1)/$(DESIGN).gds $(HANDOFF)/$(1)/$(DESIGN).lef $(HANDOFF)/$(1)/$(DESIGN).v \
	$(HANDOFF)/$(1)/$(DESIGN).pg.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(DESIGN)_$(corner).spef) \
	$$(foreach mode,$$($(1)_MODES),$(HANDOFF)/$(1)/$(DESIGN)_$$(mode).sdc) $$($(1)_MODELS)

$(HANDOFF)/$(1)/work:
	mkdir -p $$@

$(HANDOFF)/$(1)/$(DESIGN).gds: $(2)/$(DESIGN).gds | $(HANDOFF)/$(1)/work
	cp $$< $$@

$(HANDOFF)/$(1)/$(DESIGN).lef: $(3) $(HANDOFF_SCRIPTS)/abstract.tcl | $(HANDOFF)/$(1)/work
	HANDOFF_ODB=$(3) HANDOFF_LEF=$$@ $$(LAYOUT_SCRIPT) $(HANDOFF_SCRIPTS)/abstract.tcl \
		> $(HANDOFF)/$(1)/work/abstract.log 2>&1 || (tail -20 $(HANDOFF)/$(1)/work/abstract.log; false)

$(HANDOFF)/$(1)/$(DESIGN).v $(HANDOFF)/$(1)/$(DESIGN).pg.v &: $(3) $(HANDOFF_SCRIPTS)/netlist.tcl | $(HANDOFF)/$(1)/work
	HANDOFF_ODB=$(3) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(DESIGN).v HANDOFF_POWER_NETLIST=$(HANDOFF)/$(1)/$(DESIGN).pg.v \
		$$(LAYOUT_SCRIPT) $(HANDOFF_SCRIPTS)/netlist.tcl > $(HANDOFF)/$(1)/work/netlist.log 2>&1 \
		|| (tail -20 $(HANDOFF)/$(1)/work/netlist.log; false)

# one extraction serves every corner, since the corner files differ only in their capacitance unit
$(HANDOFF)/$(1)/$(DESIGN)_slow_1p08V_125C.spef $(HANDOFF)/$(1)/$(DESIGN)_fast_1p32V_m40C.spef &: $(2)/$(DESIGN).def \
		flow/extract.tcl | $(HANDOFF)/$(1)/work
	EXTRACT_DEF=$(2)/$(DESIGN).def EXTRACT_SPEF_DIR=$(HANDOFF)/$(1)/work $$(EXTRACT) \
		> $(HANDOFF)/$(1)/work/extract.log 2>&1 || (tail -20 $(HANDOFF)/$(1)/work/extract.log; false)
	mv $(HANDOFF)/$(1)/work/slow.spef $(HANDOFF)/$(1)/$(DESIGN)_slow_1p08V_125C.spef
	mv $(HANDOFF)/$(1)/work/fast.spef $(HANDOFF)/$(1)/$(DESIGN)_fast_1p32V_m40C.spef

$(foreach sdc,$(4),$(eval $(call handoff_mode,$(HANDOFF)/$(1),$(basename $(notdir $(sdc))),$(sdc),$(3))))

.PHONY: handoff-$(1) handoff-check-$(1)
handoff-$(1): $$($(1)_VIEWS)
	$(MAKE) handoff-check-$(1)

handoff-check-$(1):
	HANDOFF_VIEWS="$$($(1)_VIEWS)" HANDOFF_CELL=$(DESIGN) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(DESIGN).v \
		HANDOFF_LEF=$(HANDOFF)/$(1)/$(DESIGN).lef HANDOFF_LIBS="$$($(1)_MODELS)" \
		sta -exit -no_init $(HANDOFF_SCRIPTS)/check.tcl > $(HANDOFF)/$(1)/work/check.log 2>&1; \
		status=$$$$?; grep -E "^FAIL|passed" $(HANDOFF)/$(1)/work/check.log | tail -20; exit $$$$status
	python3 $(HANDOFF_SCRIPTS)/corners.py $$(foreach mode,$$($(1)_MODES),\
		$(HANDOFF)/$(1)/$(DESIGN)_$$(mode)_slow_1p08V_125C.lib $(HANDOFF)/$(1)/$(DESIGN)_$$(mode)_fast_1p32V_m40C.lib)
endef

$(eval $(call handoff_revision,pollino_mos,$(BUILD)/pollino_mos/final,$(RESULTS)/6_final.odb,\
	flow/constraints/func.sdc flow/constraints/shift.sdc))
$(eval $(call handoff_revision,pollino_mos_eco,$(BUILD)/pollino_mos_eco/final,$(BUILD)/pollino_mos_eco/final/$(DESIGN).odb,\
	eco/constraints/func.sdc eco/constraints/shift.sdc))

.PHONY: handoff handoff-check-fails
handoff: handoff-pollino_mos handoff-pollino_mos_eco

# the view check must reject an abstract cut short, and the corner check a slow view given as the fast one
handoff-check-fails: $(pollino_mos_VIEWS)
	head -c 100000 $(HANDOFF)/pollino_mos/$(DESIGN).lef > $(HANDOFF)/pollino_mos/work/truncated.lef
	! HANDOFF_VIEWS="$(pollino_mos_VIEWS)" HANDOFF_CELL=$(DESIGN) HANDOFF_NETLIST=$(HANDOFF)/pollino_mos/$(DESIGN).v \
		HANDOFF_LEF=$(HANDOFF)/pollino_mos/work/truncated.lef HANDOFF_LIBS="$(pollino_mos_MODELS)" \
		sta -exit -no_init $(HANDOFF_SCRIPTS)/check.tcl > $(HANDOFF)/pollino_mos/work/check_truncated.log 2>&1
	grep -c "^FAIL" $(HANDOFF)/pollino_mos/work/check_truncated.log
	! python3 $(HANDOFF_SCRIPTS)/corners.py $(HANDOFF)/pollino_mos/$(DESIGN)_func_slow_1p08V_125C.lib \
		$(HANDOFF)/pollino_mos/$(DESIGN)_func_slow_1p08V_125C.lib > $(HANDOFF)/pollino_mos/work/corners_slow_as_fast.log
	grep -c "^FAIL" $(HANDOFF)/pollino_mos/work/corners_slow_as_fast.log

# clock arrival at each delivered SDC's reference register against the mean arrival at the registers, one
# corner a session, for the base revision; the run on constraints with a renamed reference pin must fail
REFERENCE_DIR := $(HANDOFF)/pollino_mos/work/reference
REFERENCE_RUN = REF_NETLIST=$(HANDOFF)/pollino_mos/$(DESIGN).v REF_CELL=$(DESIGN) sta -exit -no_init scripts/reference_arrival.tcl
.PHONY: reference-arrival
reference-arrival: $(pollino_mos_VIEWS)
	rm -rf $(REFERENCE_DIR)
	mkdir -p $(REFERENCE_DIR)
	for mode in func shift; do \
		for corner in $(HANDOFF_CORNERS); do \
			libs="$(slow_1p08V_125C_LIBS)"; [ $$corner = fast_1p32V_m40C ] && libs="$(fast_1p32V_m40C_LIBS)"; \
			REF_LIBS="$$libs" REF_SPEF=$(HANDOFF)/pollino_mos/$(DESIGN)_$$corner.spef \
				REF_SDC=$(HANDOFF)/pollino_mos/$(DESIGN)_$$mode.sdc $(REFERENCE_RUN) \
				> $(REFERENCE_DIR)/$${mode}_$$corner.log 2>&1 & \
		done; \
	done; wait
	sed 's/-reference_pin \[get_pins {/&no_such_/' $(HANDOFF)/pollino_mos/$(DESIGN)_func.sdc > $(REFERENCE_DIR)/renamed.sdc
	! REF_LIBS="$(slow_1p08V_125C_LIBS)" REF_SPEF=$(HANDOFF)/pollino_mos/$(DESIGN)_slow_1p08V_125C.spef \
		REF_SDC=$(REFERENCE_DIR)/renamed.sdc $(REFERENCE_RUN) > $(REFERENCE_DIR)/renamed.log 2>&1
	for mode in func shift; do \
		for corner in $(HANDOFF_CORNERS); do \
			test $$(grep -c "^reference " $(REFERENCE_DIR)/$${mode}_$$corner.log) -eq 2 \
				|| { echo "reference arrival: $$mode $$corner gave no figures"; tail -5 $(REFERENCE_DIR)/$${mode}_$$corner.log; exit 1; }; \
			grep "^reference " $(REFERENCE_DIR)/$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
		done; \
	done
