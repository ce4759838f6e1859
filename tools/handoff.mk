# Hand-off of the routed block, from the router's database and nothing else
#
#   make handoff          build/handoff/out, its checks, and the text views
#                         and manifest in handoff/
#   make handoff-build    build/handoff/out alone
#   make handoff-compare  a second build from the same database, in
#                         build/handoff/compare, against handoff/MANIFEST.rst
#
# laypnr writes the netlists, constraints, abstract and timing models from
# its own database (6_final.odb). openroad extracts the parasitics from the
# DEF, as sign-off does, since laypnr's extraction gives 8% more capacitance
# than sign-off's on the same layout.

HANDOFF_TOP      ?= $(or $(TOP),dibber_udc)
HANDOFF_RESULTS  ?= build/flow/results/asap7/$(HANDOFF_TOP)/base
HANDOFF_WORK     ?= build/handoff
HANDOFF_POWER    ?= build/power
HANDOFF_THREADS  ?= 4
HANDOFF_ROUTER   ?= $(shell command -v laypnr)
HANDOFF_OPENROAD ?= $(shell command -v openroad)
HANDOFF_STA      ?= $(shell command -v sta)

HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift
HANDOFF_MODEL_MODE := func
HANDOFF_POWER_RUNS := workload idle halfrate
HANDOFF_PINS       := flow/pins/$(HANDOFF_TOP).pins

# Library lists of the flow's settings for each corner
handoff_libs_SS := WC_NLDM_LIB_FILES
handoff_libs_TT := TC_NLDM_LIB_FILES
handoff_libs_FF := BC_NLDM_LIB_FILES

HO := $(HANDOFF_WORK)/out
HW := $(HANDOFF_WORK)/work

HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HO)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HO)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HO)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_NETLISTS = $(HO)/$(HANDOFF_TOP).v $(HO)/$(HANDOFF_TOP).pg.v
HANDOFF_LAYOUT   = $(HO)/6_final.odb $(HO)/6_final.def $(HO)/6_final.gds
HANDOFF_REPORTS  = $(foreach run,$(HANDOFF_POWER_RUNS),$(HO)/power_$(run).rpt)
HANDOFF_FILES    = $(HANDOFF_LAYOUT) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) \
                   $(HO)/$(HANDOFF_TOP).lef $(HANDOFF_LIBS) $(HO)/$(HANDOFF_TOP).pins $(HANDOFF_REPORTS)
# Text views that are committed in handoff/
HANDOFF_COMMITTED := *.sdc *.lef *.lib power_*.rpt

HANDOFF_LIB_LISTS = $(foreach corner,$(HANDOFF_CORNERS),$(HW)/lib/$(corner).list)
HANDOFF_SPEF_PAIRS = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HO)/$(HANDOFF_TOP)_$(corner).spef)

# A value of the flow's settings, and the command that made a file
handoff_setting = $$(sed -n 's/^$(1): //p' $(HW)/flow_settings.txt)
handoff_record  = mkdir -p $(HW)/commands && printf '%s\n' "$(2)" > $(HW)/commands/$(notdir $(1))
# Runs a step into its log, and shows the log's end if it fails
handoff_run     = mkdir -p $(HW)/logs && { $(2); } > $(HW)/logs/$(1).log 2>&1 || { tail -n 20 $(HW)/logs/$(1).log; exit 1; }

export TMPDIR = /tmp

.PHONY: handoff handoff-build handoff-compare handoff-readback-bad handoff-bad-model handoff-force

handoff-build: $(HO)/MANIFEST.rst

handoff: handoff-build handoff-check
	mkdir -p handoff
	rm -f $(addprefix handoff/,$(HANDOFF_COMMITTED))
	cd $(HO) && cp $(HANDOFF_COMMITTED) MANIFEST.rst $(abspath handoff)/
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HO), text views in handoff/"

# Layout
# Every later step reads these copies, so that one hand-off sees one layout
# while the flow may go on writing its own.
$(HW)/layout.stamp: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HO)
	for file in $^; do \
	    cp $$file $(HO)/ || exit 1; \
	    mkdir -p $(HW)/commands && echo "cp $$file $(HO)/" > $(HW)/commands/$$(basename $$file); \
	done
	touch $@

$(HANDOFF_LAYOUT): $(HW)/layout.stamp

# Flow settings: technology, cell and macro LEFs, each corner's Liberty and
# the extraction rules, as the flow's own make files give them
$(HW)/flow_settings.txt: flow/config.mk flow/config_route.mk
	mkdir -p $(@D)
	$(FLOW_MAKE) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-ADDITIONAL_LIBS \
	    $(foreach corner,$(HANDOFF_CORNERS),print-$(handoff_libs_$(corner))) \
	    print-RCX_RULES print-SET_RC_TCL | grep -E '^[A-Z_]+: ' > $@.tmp
	for name in TECH_LEF SC_LEF RCX_RULES SET_RC_TCL $(foreach corner,$(HANDOFF_CORNERS),$(handoff_libs_$(corner))); do \
	    grep -q "^$$name: ." $@.tmp || { echo "flow settings give no $$name"; exit 1; }; \
	done
	mv $@.tmp $@

# Liberty of each corner, standard cells ahead of the macros
# The kit's clock gates condition their clock arc on ENA or SE, and OpenSTA
# then passes no edge through a gate whose enable is held by case analysis,
# which leaves its registers untimed. Sign-off times them, so the views read
# copies without that condition.
$(HW)/lib/%.list: $(HW)/flow_settings.txt
	mkdir -p $(HW)/lib/$*
	: > $@.tmp
	for lib in $(call handoff_setting,$(handoff_libs_$*)) $(call handoff_setting,ADDITIONAL_LIBS); do \
	    if zcat -f $$lib | grep -q 'when : "(ENA) + (!ENA \* SE)";'; then \
	        copy=$(HW)/lib/$*/$$(basename $$lib .gz); \
	        zcat -f $$lib | sed 's/^\([[:space:]]*\)when : "(ENA) + (!ENA \* SE)";/\1/' > $$copy || exit 1; \
	        echo $$copy >> $@.tmp; \
	    else \
	        echo $$lib >> $@.tmp; \
	    fi; \
	done
	mv $@.tmp $@

# Parasitics at each corner, one session each
$(HO)/$(HANDOFF_TOP)_%.spef: $(HW)/layout.stamp $(HW)/flow_settings.txt flow/handoff/extract.tcl
	$(call handoff_run,spef_$*,HANDOFF_LEFS="$(call handoff_setting,TECH_LEF) $(call handoff_setting,SC_LEF) $(call handoff_setting,ADDITIONAL_LEFS)" \
	    HANDOFF_DEF=$(HO)/6_final.def HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	    HANDOFF_RC_RULES=$(call handoff_setting,RCX_RULES) HANDOFF_RC_MODEL=0 HANDOFF_RC_SETTINGS=$(call handoff_setting,SET_RC_TCL) \
	    $(HANDOFF_OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/extract.tcl)
	$(call handoff_record,$@,HANDOFF_CORNER=$* openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/extract.tcl)

# Netlists
$(HANDOFF_NETLISTS) &: $(HW)/layout.stamp flow/handoff/netlist.tcl
	$(call handoff_run,netlist,HANDOFF_ODB=$(HO)/6_final.odb HANDOFF_NETLIST=$(HO)/$(HANDOFF_TOP).v \
	    HANDOFF_PHYSICAL_NETLIST=$(HO)/$(HANDOFF_TOP).pg.v \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/netlist.tcl)
	$(call handoff_record,$(HO)/$(HANDOFF_TOP).v,ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/netlist.tcl)
	$(call handoff_record,$(HO)/$(HANDOFF_TOP).pg.v,ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/netlist.tcl)

# Constraints of each mode, with every corner loaded, then read back into a
# plain session that must time the layout exactly as the flow's own did
$(HO)/$(HANDOFF_TOP)_%.sdc: flow/constraints/%.sdc $(HW)/layout.stamp $(HANDOFF_SPEFS) $(HANDOFF_LIB_LISTS) \
        flow/handoff/constraints.tcl flow/handoff/slack_summary.tcl flow/handoff/libraries.tcl tests/handoff/sdc_readback.tcl
	$(call handoff_run,sdc_$*,HANDOFF_LIBS=$(HW)/lib HANDOFF_ODB=$(HO)/6_final.odb HANDOFF_SPEFS="$(HANDOFF_SPEF_PAIRS)" \
	    HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ HANDOFF_SLACK=$(HW)/$*.slack \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl)
	$(call handoff_run,sdc_$*_readback,HANDOFF_LIBS=$(HW)/lib HANDOFF_ODB=$(HO)/6_final.odb HANDOFF_SPEFS="$(HANDOFF_SPEF_PAIRS)" \
	    HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ HANDOFF_SLACK=$(HW)/$*.slack \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit tests/handoff/sdc_readback.tcl) || { rm -f $@; exit 1; }
	tail -n 1 $(HW)/logs/sdc_$*_readback.log
	$(call handoff_record,$@,HANDOFF_SDC=$< ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl)

# Timing model of each corner, in a session of its own, from the mode's SDC
# without its driving cells
$(HW)/views_%.sdc: flow/constraints/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	! grep -n 'set_driving_cell' $@.tmp
	mv $@.tmp $@

$(HO)/$(HANDOFF_TOP)_%.lib: $(HW)/lib/%.list $(HO)/$(HANDOFF_TOP)_%.spef $(HW)/views_$(HANDOFF_MODEL_MODE).sdc $(HW)/layout.stamp \
        flow/handoff/timing_model.tcl flow/handoff/libraries.tcl
	$(call handoff_run,lib_$*,HANDOFF_LIBS=$(HW)/lib HANDOFF_CORNER=$* HANDOFF_ODB=$(HO)/6_final.odb \
	    HANDOFF_SPEF=$(HO)/$(HANDOFF_TOP)_$*.spef HANDOFF_SDC=$(HW)/views_$(HANDOFF_MODEL_MODE).sdc HANDOFF_LIB=$@ \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/timing_model.tcl)
	$(call handoff_record,$@,HANDOFF_CORNER=$* HANDOFF_SDC=$(HW)/views_$(HANDOFF_MODEL_MODE).sdc ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/timing_model.tcl)

# Abstract
$(HO)/$(HANDOFF_TOP).lef: $(HW)/layout.stamp flow/handoff/abstract.tcl
	$(call handoff_run,lef,HANDOFF_ODB=$(HO)/6_final.odb HANDOFF_LEF=$@ HANDOFF_LEF_RAW=$(HW)/$(HANDOFF_TOP)_raw.lef \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/abstract.tcl)
	$(call handoff_record,$@,ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/abstract.tcl)

# Pin order
$(HO)/$(HANDOFF_TOP).pins: $(HANDOFF_PINS)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@,cp $< $(HO)/)

# Power reports of the final layout, as make power left them
# They are taken again on every run, since make power may have written them
# anew. A report that is missing, or of another stage, stops the hand-off.
$(HANDOFF_REPORTS) &: $(HW)/layout.stamp handoff-force
	for run in $(HANDOFF_POWER_RUNS); do \
	    report=$(HANDOFF_POWER)/$$run.rpt; \
	    [ -f $$report ] || { echo "$$report is missing: run make power LAYOUT_STAGE=final first"; exit 1; }; \
	    head -n 1 $$report | grep -q 'stage final$$' || { echo "$$report is not of the final layout"; exit 1; }; \
	    grep -q '^activity .*, window ' $$report || { echo "$$report states no activity window"; exit 1; }; \
	    cmp -s $$report $(HO)/power_$$run.rpt || cp $$report $(HO)/power_$$run.rpt; \
	    echo "cp $$report $(HO)/power_$$run.rpt" > $(HW)/commands/power_$$run.rpt; \
	done
	if [ -f $(HANDOFF_POWER)/final/layout.def ]; then \
	    cmp -s $(HANDOFF_POWER)/final/layout.def $(HO)/6_final.def \
	    || { echo "the power runs read another layout than $(HANDOFF_RESULTS)/6_final.def"; exit 1; }; \
	fi

handoff-force:

# Manifest
$(HO)/MANIFEST.rst: $(HANDOFF_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --folder $(HO) --commands $(HW)/commands --results $(HANDOFF_RESULTS) \
	    --power $(HANDOFF_POWER) --committed '$(HANDOFF_COMMITTED)' --model-mode $(HANDOFF_MODEL_MODE) > $(HW)/MANIFEST.rst.tmp
	mv $(HW)/MANIFEST.rst.tmp $@

# Rebuild from the same database, held against the committed manifest
handoff-compare:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-build HANDOFF_WORK=$(HANDOFF_WORK)/compare
	python3 tests/handoff/compare_manifest.py handoff/MANIFEST.rst $(HANDOFF_WORK)/compare/out

# The readback on bad inputs: the flow's own constraints, which need the
# flow's variable and sign-off's helper, and the written ones less their
# clock uncertainty, which time every path differently
handoff-readback-bad: $(HO)/$(HANDOFF_TOP)_func.sdc
	mkdir -p $(HW)/bad
	sed '/^set_clock_uncertainty/d' $< > $(HW)/bad/$(HANDOFF_TOP)_func_no_uncertainty.sdc
	for sdc in flow/constraints/func.sdc $(HW)/bad/$(HANDOFF_TOP)_func_no_uncertainty.sdc; do \
	    echo "== $$sdc read back"; \
	    ! HANDOFF_LIBS=$(HW)/lib HANDOFF_ODB=$(HO)/6_final.odb HANDOFF_SPEFS="$(HANDOFF_SPEF_PAIRS)" \
	        HANDOFF_SDC=flow/constraints/func.sdc HANDOFF_SDC_OUT=$$sdc HANDOFF_SLACK=$(HW)/func.slack \
	        $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit tests/handoff/sdc_readback.tcl > $(HW)/bad/readback.log 2>&1 || exit 1; \
	    grep -h -m 3 '^FAIL\|^differs' $(HW)/bad/readback.log; \
	done

# Bad input of the model check: a model of the placed layout with its clock
# trees, whose wires are estimated, kept in tests/handoff/bad
handoff-bad-model: $(HW)/lib/SS.list $(HW)/views_$(HANDOFF_MODEL_MODE).sdc $(HW)/flow_settings.txt
	HANDOFF_LIBS=$(HW)/lib HANDOFF_CORNER=SS HANDOFF_ODB=$(HANDOFF_RESULTS)/4_cts.odb \
	    HANDOFF_RC_SETTINGS=$(call handoff_setting,SET_RC_TCL) HANDOFF_SDC=$(HW)/views_$(HANDOFF_MODEL_MODE).sdc \
	    HANDOFF_LIB=$(HW)/$(HANDOFF_TOP)_SS_cts.lib \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit tests/handoff/bad/cts_model.tcl > $(HW)/logs/bad_model.log 2>&1
	gzip -n -c $(HW)/$(HANDOFF_TOP)_SS_cts.lib > tests/handoff/bad/$(HANDOFF_TOP)_SS_cts.lib.gz
