# Checks of the hand-off folder that tools/handoff.mk builds
#
#   make handoff-check      the abstract's pins against the pin order and the
#                           netlist, and the SS timing model's port timing
#                           against the flat routed layout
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

HC := $(HANDOFF_WORK)/check
HANDOFF_BAD_LEFS := $(sort $(wildcard tests/handoff/bad/*.lef))

.PHONY: handoff-check handoff-lef-check handoff-model-check handoff-check-bad handoff-bad-lefs

handoff-check: handoff-lef-check handoff-model-check

handoff-lef-check: $(HO)/$(HANDOFF_TOP).lef $(HO)/$(HANDOFF_TOP).v $(HANDOFF_PINS)
	python3 tests/handoff/check_lef_pins.py $< $(HANDOFF_PINS) $(HO)/$(HANDOFF_TOP).v $(HANDOFF_TOP) \
	    --obstructions '$(HANDOFF_OBS_LAYERS)' --supply '$(HANDOFF_SUPPLY_LAYERS)'

# Port timing with every port delay at zero: the flat layout in openroad from
# the DEF and the corner's SPEF, and the model in OpenSTA inside a wrapper
$(HC)/compare_flat.sdc $(HC)/compare_model.sdc &: $(HO)/$(HANDOFF_TOP)_$(HANDOFF_MODEL_MODE).sdc tests/handoff/model_timing.py
	mkdir -p $(HC)
	python3 tests/handoff/model_timing.py sdc $< $(HC)/compare_flat.sdc $(HC)/compare_model.sdc

$(HC)/wrapper.v: $(HO)/$(HANDOFF_TOP).v tests/handoff/model_timing.py
	mkdir -p $(HC)
	python3 tests/handoff/model_timing.py wrapper $< $(HANDOFF_TOP) $@

$(HC)/layout_$(HANDOFF_MODEL_CORNER).tsv: $(HC)/compare_flat.sdc $(HO)/6_final.def $(HO)/$(HANDOFF_TOP)_$(HANDOFF_MODEL_CORNER).spef \
        $(HW)/lib/$(HANDOFF_MODEL_CORNER).list tests/handoff/port_timing.tcl
	HANDOFF_SIDE=flat HANDOFF_LEFS="$(call handoff_setting,TECH_LEF) $(call handoff_setting,SC_LEF) $(call handoff_setting,ADDITIONAL_LEFS)" \
	    HANDOFF_LIBS=$(HW)/lib HANDOFF_CORNER=$(HANDOFF_MODEL_CORNER) HANDOFF_DEF=$(HO)/6_final.def \
	    HANDOFF_SPEF=$(HO)/$(HANDOFF_TOP)_$(HANDOFF_MODEL_CORNER).spef HANDOFF_COMPARE_SDC=$< HANDOFF_PORT_TIMING=$@.tmp \
	    $(HANDOFF_OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit tests/handoff/port_timing.tcl \
	    > $(HC)/layout_$(HANDOFF_MODEL_CORNER).log 2>&1 || { tail -n 20 $(HC)/layout_$(HANDOFF_MODEL_CORNER).log; exit 1; }
	mv $@.tmp $@

# $(1) model, $(2) table
handoff_model_timing = HANDOFF_SIDE=model HANDOFF_MODEL=$(1) HANDOFF_WRAPPER=$(HC)/wrapper.v \
	HANDOFF_WRAPPER_TOP=$(HANDOFF_TOP)_model_top HANDOFF_COMPARE_SDC=$(HC)/compare_model.sdc HANDOFF_PORT_TIMING=$(2) \
	$(HANDOFF_STA) -no_init -no_splash -exit tests/handoff/port_timing.tcl > $(2:.tsv=.log) 2>&1 \
	|| { tail -n 20 $(2:.tsv=.log); exit 1; }
handoff_model_compare = python3 tests/handoff/model_timing.py compare $(HC)/layout_$(HANDOFF_MODEL_CORNER).tsv $(1) \
	$(HANDOFF_MODEL_OPTIMISM_PS) $(HANDOFF_MODEL_PESSIMISM_PS)

handoff-model-check: $(HO)/$(HANDOFF_TOP)_$(HANDOFF_MODEL_CORNER).lib $(HC)/layout_$(HANDOFF_MODEL_CORNER).tsv $(HC)/wrapper.v $(HC)/compare_model.sdc
	$(call handoff_model_timing,$<,$(HC)/model_$(HANDOFF_MODEL_CORNER).tsv)
	$(call handoff_model_compare,$(HC)/model_$(HANDOFF_MODEL_CORNER).tsv)

# Bad inputs
# Each check runs on each of its bad inputs and must fail there: the edited
# abstracts and the router's own abstract before its obstructions are
# redrawn, a model of the clock-tree stage and the fast corner's model taken
# for the slow one, the flow's constraints read as if written, and a manifest
# with one digest changed.
handoff-check-bad: $(HC)/layout_$(HANDOFF_MODEL_CORNER).tsv $(HC)/wrapper.v $(HC)/compare_model.sdc \
        $(HO)/$(HANDOFF_TOP).v $(HO)/$(HANDOFF_TOP)_FF.lib $(HO)/MANIFEST.rst handoff-readback-bad
	[ -n "$(HANDOFF_BAD_LEFS)" ] || { echo "no bad abstract in tests/handoff/bad"; exit 1; }
	for lef in $(HANDOFF_BAD_LEFS); do \
	    echo "== $$lef"; \
	    ! python3 tests/handoff/check_lef_pins.py $$lef $(HANDOFF_PINS) $(HO)/$(HANDOFF_TOP).v $(HANDOFF_TOP) \
	        --obstructions '$(HANDOFF_OBS_LAYERS)' --supply '$(HANDOFF_SUPPLY_LAYERS)' > $(HC)/bad.out || exit 1; \
	    grep -m 3 '^FAIL' $(HC)/bad.out; \
	done
	echo "== tests/handoff/bad/$(HANDOFF_TOP)_SS_cts.lib.gz"
	$(call handoff_model_timing,tests/handoff/bad/$(HANDOFF_TOP)_SS_cts.lib.gz,$(HC)/bad_cts.tsv)
	! $(call handoff_model_compare,$(HC)/bad_cts.tsv) > $(HC)/bad.out
	grep -c '^FAIL' $(HC)/bad.out; grep -m 3 '^FAIL' $(HC)/bad.out
	echo "== $(HO)/$(HANDOFF_TOP)_FF.lib taken for $(HANDOFF_MODEL_CORNER)"
	$(call handoff_model_timing,$(HO)/$(HANDOFF_TOP)_FF.lib,$(HC)/bad_corner.tsv)
	! $(call handoff_model_compare,$(HC)/bad_corner.tsv) > $(HC)/bad.out
	grep -c '^FAIL' $(HC)/bad.out; grep -m 3 '^FAIL' $(HC)/bad.out
	echo "== handoff/MANIFEST.rst with the abstract's digest changed"
	sed "/^$(HANDOFF_TOP)\.lef /s/ [0-9a-f]\{64\} / $$(printf '%064d' 0) /" handoff/MANIFEST.rst > $(HC)/MANIFEST_bad.rst
	! cmp -s handoff/MANIFEST.rst $(HC)/MANIFEST_bad.rst
	! python3 tests/handoff/compare_manifest.py $(HC)/MANIFEST_bad.rst $(HO) > $(HC)/bad.out
	grep '^FAIL' $(HC)/bad.out
	@echo "handoff-check-bad: every check failed on its bad inputs"

handoff-bad-lefs: $(HO)/$(HANDOFF_TOP).lef
	python3 tests/handoff/make_bad_lefs.py $< $(HANDOFF_PINS) $(HANDOFF_TOP) tests/handoff/bad
	{ echo "# Bad input of tests/handoff: the router's abstract before make handoff redraws its obstructions"; \
	  grep -v '^# generated-by' $(HW)/$(HANDOFF_TOP)_raw.lef; } > tests/handoff/bad/raw_abstract.lef
