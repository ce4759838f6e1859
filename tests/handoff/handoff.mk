# Checks of the hand-off folder that tools/handoff.mk builds
#
#   make handoff-check      the abstract's pins against the pin order and the
#                           netlist, and each mode's SS timing model's port
#                           timing against the flat routed layout in that mode
#   make handoff-check-bad  every check on its bad inputs, each of which it
#                           must fail
#   make handoff-bad-lefs   the bad abstracts in tests/handoff/bad, from the
#                           current abstract

# The abstract must block the routing layers and carry the supply pins on the
# grid's top two layers, as flow/config.mk and flow/pdn.tcl set them.
HANDOFF_OBS_LAYERS    := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYERS := M8 M9

# The model's port slack may stand this far over the layout's at SS, and this
# far under it, where one port reaches registers of different clock arrival
HANDOFF_MODEL_CORNER       := SS
HANDOFF_MODEL_OPTIMISM_PS  := 2
HANDOFF_MODEL_PESSIMISM_PS := 20

HANDOFF_CHECKS := $(HANDOFF_WORK)/check
HANDOFF_BAD_LEFS := $(sort $(wildcard tests/handoff/bad/*.lef))

.PHONY: handoff-check handoff-lef-check handoff-model-check handoff-check-bad handoff-bad-lefs \
        $(foreach mode,$(HANDOFF_MODES),handoff-model-check-$(mode))

handoff-check: handoff-lef-check handoff-model-check

handoff-lef-check: $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(HANDOFF_OUT)/$(HANDOFF_TOP).v $(HANDOFF_PINS)
	python3 tests/handoff/check_lef_pins.py $< $(HANDOFF_PINS) $(HANDOFF_OUT)/$(HANDOFF_TOP).v $(HANDOFF_TOP) \
	    --obstructions '$(HANDOFF_OBS_LAYERS)' --supply '$(HANDOFF_SUPPLY_LAYERS)'

# Port timing of each mode with every port delay at zero: the flat layout in
# openroad from the DEF and the corner's SPEF, and the model in OpenSTA inside
# a wrapper
$(HANDOFF_CHECKS)/%/compare_flat.sdc $(HANDOFF_CHECKS)/%/compare_model.sdc: $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.sdc tests/handoff/model_timing.py
	mkdir -p $(@D)
	python3 tests/handoff/model_timing.py sdc $< $(@D)/compare_flat.sdc $(@D)/compare_model.sdc

.PRECIOUS: $(HANDOFF_CHECKS)/%/compare_flat.sdc $(HANDOFF_CHECKS)/%/compare_model.sdc $(HANDOFF_CHECKS)/%/layout_$(HANDOFF_MODEL_CORNER).tsv

$(HANDOFF_CHECKS)/wrapper.v: $(HANDOFF_OUT)/$(HANDOFF_TOP).v tests/handoff/model_timing.py
	mkdir -p $(HANDOFF_CHECKS)
	python3 tests/handoff/model_timing.py wrapper $< $(HANDOFF_TOP) $@

$(HANDOFF_CHECKS)/%/layout_$(HANDOFF_MODEL_CORNER).tsv: $(HANDOFF_CHECKS)/%/compare_flat.sdc $(HANDOFF_OUT)/6_final.def \
        $(HANDOFF_OUT)/$(HANDOFF_TOP)_$(HANDOFF_MODEL_CORNER).spef $(HANDOFF_RUN)/lib/$(HANDOFF_MODEL_CORNER).list tests/handoff/port_timing.tcl
	HANDOFF_SIDE=flat HANDOFF_LEFS="$(call handoff_setting,TECH_LEF) $(call handoff_setting,SC_LEF) $(call handoff_setting,ADDITIONAL_LEFS)" \
	    HANDOFF_LIBS=$(HANDOFF_RUN)/lib HANDOFF_CORNER=$(HANDOFF_MODEL_CORNER) HANDOFF_DEF=$(HANDOFF_OUT)/6_final.def \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(HANDOFF_MODEL_CORNER).spef HANDOFF_COMPARE_SDC=$< HANDOFF_PORT_TIMING=$@.tmp \
	    $(HANDOFF_OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit tests/handoff/port_timing.tcl \
	    > $(@:.tsv=.log) 2>&1 || { tail -n 20 $(@:.tsv=.log); exit 1; }
	mv $@.tmp $@

# $(1) model, $(2) table, $(3) mode
handoff_model_timing = HANDOFF_SIDE=model HANDOFF_MODEL=$(1) HANDOFF_WRAPPER=$(HANDOFF_CHECKS)/wrapper.v \
	HANDOFF_WRAPPER_TOP=$(HANDOFF_TOP)_model_top HANDOFF_COMPARE_SDC=$(HANDOFF_CHECKS)/$(3)/compare_model.sdc HANDOFF_PORT_TIMING=$(2) \
	$(HANDOFF_STA) -no_init -no_splash -exit tests/handoff/port_timing.tcl > $(2:.tsv=.log) 2>&1 \
	|| { tail -n 20 $(2:.tsv=.log); exit 1; }
# $(1) table, $(2) mode
handoff_model_compare = python3 tests/handoff/model_timing.py compare $(HANDOFF_CHECKS)/$(2)/layout_$(HANDOFF_MODEL_CORNER).tsv $(1) \
	$(HANDOFF_MODEL_OPTIMISM_PS) $(HANDOFF_MODEL_PESSIMISM_PS)

handoff-model-check: $(foreach mode,$(HANDOFF_MODEL_MODES),handoff-model-check-$(mode))

define handoff_model_check_rule
handoff-model-check-$(1): $(HANDOFF_OUT)/$(call handoff_model_name,$(1),$(HANDOFF_MODEL_CORNER)).lib \
        $(HANDOFF_CHECKS)/$(1)/layout_$(HANDOFF_MODEL_CORNER).tsv $(HANDOFF_CHECKS)/wrapper.v $(HANDOFF_CHECKS)/$(1)/compare_model.sdc
	$$(call handoff_model_timing,$$<,$(HANDOFF_CHECKS)/$(1)/model_$(HANDOFF_MODEL_CORNER).tsv,$(1))
	$$(call handoff_model_compare,$(HANDOFF_CHECKS)/$(1)/model_$(HANDOFF_MODEL_CORNER).tsv,$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model_check_rule,$(mode))))

# Bad inputs
# Each check runs on each of its bad inputs and must fail there: the edited
# abstracts and the router's own abstract before its obstructions are
# redrawn, a model of the clock-tree stage and the fast corner's models of
# both modes taken for the slow ones, the flow's constraints read as if
# written, and a manifest with one digest changed.
handoff-check-bad: $(foreach mode,func shift,$(HANDOFF_CHECKS)/$(mode)/layout_$(HANDOFF_MODEL_CORNER).tsv $(HANDOFF_CHECKS)/$(mode)/compare_model.sdc) \
        $(HANDOFF_CHECKS)/wrapper.v $(HANDOFF_OUT)/$(HANDOFF_TOP).v $(HANDOFF_OUT)/$(HANDOFF_TOP)_FF.lib $(HANDOFF_OUT)/$(HANDOFF_TOP)_shift_FF.lib \
        $(HANDOFF_OUT)/MANIFEST.rst handoff-readback-bad
	[ -n "$(HANDOFF_BAD_LEFS)" ] || { echo "no bad abstract in tests/handoff/bad"; exit 1; }
	for lef in $(HANDOFF_BAD_LEFS); do \
	    echo "== $$lef"; \
	    ! python3 tests/handoff/check_lef_pins.py $$lef $(HANDOFF_PINS) $(HANDOFF_OUT)/$(HANDOFF_TOP).v $(HANDOFF_TOP) \
	        --obstructions '$(HANDOFF_OBS_LAYERS)' --supply '$(HANDOFF_SUPPLY_LAYERS)' > $(HANDOFF_CHECKS)/bad.out || exit 1; \
	    grep -m 3 '^FAIL' $(HANDOFF_CHECKS)/bad.out; \
	done
	echo "== tests/handoff/bad/$(HANDOFF_TOP)_SS_cts.lib.gz"
	$(call handoff_model_timing,tests/handoff/bad/$(HANDOFF_TOP)_SS_cts.lib.gz,$(HANDOFF_CHECKS)/bad_cts.tsv,func)
	! $(call handoff_model_compare,$(HANDOFF_CHECKS)/bad_cts.tsv,func) > $(HANDOFF_CHECKS)/bad.out
	grep -c '^FAIL' $(HANDOFF_CHECKS)/bad.out; grep -m 3 '^FAIL' $(HANDOFF_CHECKS)/bad.out
	for mode in func shift; do \
	    model=$(HANDOFF_OUT)/$(HANDOFF_TOP)$$([ $$mode = func ] || echo _$$mode)_FF.lib; \
	    echo "== $$model taken for $(HANDOFF_MODEL_CORNER) in $$mode"; \
	    $(call handoff_model_timing,$$model,$(HANDOFF_CHECKS)/bad_corner_$$mode.tsv,$$mode); \
	    ! $(call handoff_model_compare,$(HANDOFF_CHECKS)/bad_corner_$$mode.tsv,$$mode) > $(HANDOFF_CHECKS)/bad.out || exit 1; \
	    grep -c '^FAIL' $(HANDOFF_CHECKS)/bad.out; grep -m 3 '^FAIL' $(HANDOFF_CHECKS)/bad.out; \
	done
	echo "== handoff/MANIFEST.rst with the abstract's digest changed"
	sed "/^$(HANDOFF_TOP)\.lef /s/ [0-9a-f]\{64\} / $$(printf '%064d' 0) /" handoff/MANIFEST.rst > $(HANDOFF_CHECKS)/MANIFEST_bad.rst
	! cmp -s handoff/MANIFEST.rst $(HANDOFF_CHECKS)/MANIFEST_bad.rst
	! python3 tests/handoff/compare_manifest.py $(HANDOFF_CHECKS)/MANIFEST_bad.rst $(HANDOFF_OUT) > $(HANDOFF_CHECKS)/bad.out
	grep '^FAIL' $(HANDOFF_CHECKS)/bad.out
	@echo "handoff-check-bad: every check failed on its bad inputs"

handoff-bad-lefs: $(HANDOFF_OUT)/$(HANDOFF_TOP).lef
	python3 tests/handoff/make_bad_lefs.py $< $(HANDOFF_PINS) $(HANDOFF_TOP) tests/handoff/bad
	{ echo "# Bad input of tests/handoff: the router's abstract before make handoff redraws its obstructions"; \
	  grep -v '^# generated-by' $(HANDOFF_RUN)/$(HANDOFF_TOP)_raw.lef; } > tests/handoff/bad/raw_abstract.lef
