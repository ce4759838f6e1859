# Hand-off of the routed block, from the router's database and nothing else
#
#   make handoff                release 1.3 from the third ECO's layout: build/handoff/out,
#                               its checks, and the text views and manifest in handoff/
#   make handoff-build          build/handoff/out alone
#   make handoff-compare        a second build from the same database, in
#                               build/handoff/compare, against handoff/MANIFEST.rst
#   make handoff-1.0            release 1.0 again from its layout, in build/handoff-1.0,
#                               with its checks, against handoff/1.0/MANIFEST.rst
#   make handoff-1.0-manifest   the same build, whose manifest then replaces
#                               handoff/1.0/MANIFEST.rst
#   make handoff-1.1            release 1.1 again from the first ECO's layout, in
#                               build/handoff-1.1, against handoff/1.1/MANIFEST.rst
#   make handoff-1.2            release 1.2 again from the second ECO's layout, in
#                               build/handoff-1.2, against handoff/1.2/MANIFEST.rst
#   make handoff-eco5, handoff-grade22
#                               releases 1.5 and 2.2 from their own layouts, in
#                               build/handoff-1.5 and -2.2, text views in handoff/1.5 and handoff/2.2
#   make handoff-1500           release 2.0, the 1.5 GHz grade, from its own layout, in
#                               build/handoff-2.0, with its text views and manifest in handoff/2.0
#   make handoff-router-trial   laypnr's extraction and flat timing against
#                               openroad's on the built folder
#
# make handoff, handoff-compare, handoff-1.1 and handoff-1.2 read the 1.1 to
# 1.3 ECO layouts, which are outside the build since release 1.4
# (eco/released_ecos.mk), so they run at commit 3c6d6ca.
# make handoff-eco4 and handoff-grade21, the views of releases 1.4 and 2.1,
# read layouts that are outside the build since releases 1.5 and 2.2
# (tools/released_lines.mk), so they run at commit ed046fe.
#
# laypnr writes the netlists, constraints, abstract and timing models from
# its own database (6_final.odb). openroad extracts the parasitics from the
# DEF, as sign-off does, and times the flat layout in the model check: on the
# release layout laypnr's extraction gave 8% more capacitance than sign-off's,
# and its timer up to 20 ps less port slack than sign-off's timer
# (tools/logs/laypnr_handoff.txt). That timer gap is laypnr's timing of gate
# inputs that share a net, which HANDOFF_JOINT_INPUTS=0 turns off in the
# timing models' sessions, for views after release 1.3.

HANDOFF_TOP      ?= $(or $(TOP),dibber_udc)
HANDOFF_RELEASE  ?= 1.3
HANDOFF_RESULTS  ?= build/eco3/flow/results/asap7/$(HANDOFF_TOP)/base
HANDOFF_WORK     ?= build/handoff
HANDOFF_POWER    ?= build/eco3/power
# The modes' SDC files, by mode name
HANDOFF_CONSTRAINTS ?= flow/constraints
# More options of the manifest writer, for views committed elsewhere
HANDOFF_MANIFEST_EXTRA ?=
HANDOFF_THREADS  ?= 4
HANDOFF_ROUTER   ?= $(shell command -v laypnr)
HANDOFF_OPENROAD ?= $(shell command -v openroad)
HANDOFF_STA      ?= $(shell command -v sta)

HANDOFF_CORNERS     := SS TT FF
HANDOFF_MODES       := func shift
HANDOFF_MODEL_MODES ?= func shift
HANDOFF_POWER_RUNS := workload idle halfrate
HANDOFF_PINS       := flow/pins/$(HANDOFF_TOP).pins

# Library lists of the flow's settings for each corner
handoff_libs_SS := WC_NLDM_LIB_FILES
handoff_libs_TT := TC_NLDM_LIB_FILES
handoff_libs_FF := BC_NLDM_LIB_FILES

HANDOFF_OUT := $(HANDOFF_WORK)/out
HANDOFF_RUN := $(HANDOFF_WORK)/work

HANDOFF_SPEFS    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).spef)
# The func models keep the names of release 1.0, and the others carry their mode
handoff_model_name = $(HANDOFF_TOP)$(if $(filter func,$(1)),,_$(1))_$(2)
HANDOFF_LIBS     = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(call handoff_model_name,$(mode),$(corner)).lib))
HANDOFF_SDCS     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_NETLISTS = $(HANDOFF_OUT)/$(HANDOFF_TOP).v $(HANDOFF_OUT)/$(HANDOFF_TOP).pg.v
HANDOFF_LAYOUT   = $(HANDOFF_OUT)/6_final.odb $(HANDOFF_OUT)/6_final.def $(HANDOFF_OUT)/6_final.gds
HANDOFF_REPORTS  = $(foreach run,$(HANDOFF_POWER_RUNS),$(HANDOFF_OUT)/power_$(run).rpt)
HANDOFF_FILES    = $(HANDOFF_LAYOUT) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) \
                   $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(HANDOFF_LIBS) $(HANDOFF_OUT)/$(HANDOFF_TOP).pins $(HANDOFF_REPORTS)
# Text views that are committed in handoff/
HANDOFF_COMMITTED := *.sdc *.lef *.lib power_*.rpt

HANDOFF_LIB_LISTS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RUN)/lib/$(corner).list)
HANDOFF_SPEF_PAIRS = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).spef)

# A value of the flow's settings, and the command that made a file
handoff_setting = $$(sed -n 's/^$(1): //p' $(HANDOFF_RUN)/flow_settings.txt)
handoff_record  = mkdir -p $(HANDOFF_RUN)/commands && printf '%s\n' "$(2)" > $(HANDOFF_RUN)/commands/$(notdir $(1))
# Runs a step into its log, and shows the log's end if it fails
handoff_run     = mkdir -p $(HANDOFF_RUN)/logs && { $(2); } > $(HANDOFF_RUN)/logs/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_RUN)/logs/$(1).log; exit 1; }

export TMPDIR = /tmp

HANDOFF_MANIFEST_TARGET ?= make handoff
HANDOFF_COMPARE_TARGET  ?= make handoff-compare
HANDOFF_KEPT            ?= $(HANDOFF_1_0_MANIFEST) $(HANDOFF_1_1_MANIFEST) $(HANDOFF_1_2_MANIFEST)

.PHONY: handoff handoff-build handoff-compare handoff-1.0 handoff-1.0-manifest handoff-1.1 handoff-1.2 handoff-router-trial \
        handoff-readback-bad handoff-bad-model handoff-force

handoff-build: $(HANDOFF_OUT)/MANIFEST.rst

handoff: handoff-build handoff-check
	test -f $(HANDOFF_1_0_MANIFEST) || { echo "$(HANDOFF_1_0_MANIFEST) is missing: run make handoff-1.0-manifest"; exit 1; }
	test -f $(HANDOFF_1_1_MANIFEST) || { echo "$(HANDOFF_1_1_MANIFEST) is missing"; exit 1; }
	test -f $(HANDOFF_1_2_MANIFEST) || { echo "$(HANDOFF_1_2_MANIFEST) is missing"; exit 1; }
	mkdir -p handoff
	rm -f $(addprefix handoff/,$(HANDOFF_COMMITTED))
	cd $(HANDOFF_OUT) && cp $(HANDOFF_COMMITTED) MANIFEST.rst $(abspath handoff)/
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_OUT), text views in handoff/"

# Layout
# Every later step reads these copies, so that one hand-off sees one layout
# while the flow may go on writing its own.
$(HANDOFF_RUN)/layout.stamp: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_OUT)
	for file in $^; do \
	    cp $$file $(HANDOFF_OUT)/ || exit 1; \
	    mkdir -p $(HANDOFF_RUN)/commands && echo "cp $$file $(HANDOFF_OUT)/" > $(HANDOFF_RUN)/commands/$$(basename $$file); \
	done
	touch $@

$(HANDOFF_LAYOUT): $(HANDOFF_RUN)/layout.stamp

# Flow settings: technology, cell and macro LEFs, each corner's Liberty and
# the extraction rules, as the flow's own make files give them
$(HANDOFF_RUN)/flow_settings.txt: flow/config.mk flow/config_route.mk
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
$(HANDOFF_RUN)/lib/%.list: $(HANDOFF_RUN)/flow_settings.txt
	mkdir -p $(HANDOFF_RUN)/lib/$*
	: > $@.tmp
	for lib in $(call handoff_setting,$(handoff_libs_$*)) $(call handoff_setting,ADDITIONAL_LIBS); do \
	    if zcat -f $$lib | grep -q 'when : "(ENA) + (!ENA \* SE)";'; then \
	        copy=$(HANDOFF_RUN)/lib/$*/$$(basename $$lib .gz); \
	        zcat -f $$lib | sed 's/^\([[:space:]]*\)when : "(ENA) + (!ENA \* SE)";/\1/' > $$copy || exit 1; \
	        echo $$copy >> $@.tmp; \
	    else \
	        echo $$lib >> $@.tmp; \
	    fi; \
	done
	mv $@.tmp $@

# Parasitics at each corner, one session each
$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_RUN)/layout.stamp $(HANDOFF_RUN)/flow_settings.txt flow/handoff/extract.tcl
	$(call handoff_run,spef_$*,HANDOFF_LEFS="$(call handoff_setting,TECH_LEF) $(call handoff_setting,SC_LEF) $(call handoff_setting,ADDITIONAL_LEFS)" \
	    HANDOFF_DEF=$(HANDOFF_OUT)/6_final.def HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	    HANDOFF_RC_RULES=$(call handoff_setting,RCX_RULES) HANDOFF_RC_MODEL=0 HANDOFF_RC_SETTINGS=$(call handoff_setting,SET_RC_TCL) \
	    $(HANDOFF_OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/extract.tcl)
	$(call handoff_record,$@,HANDOFF_CORNER=$* openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/extract.tcl)

# Netlists
$(HANDOFF_NETLISTS) &: $(HANDOFF_RUN)/layout.stamp flow/handoff/netlist.tcl
	$(call handoff_run,netlist,HANDOFF_ODB=$(HANDOFF_OUT)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).v \
	    HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_OUT)/$(HANDOFF_TOP).pg.v \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/netlist.tcl)
	$(call handoff_record,$(HANDOFF_OUT)/$(HANDOFF_TOP).v,ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/netlist.tcl)
	$(call handoff_record,$(HANDOFF_OUT)/$(HANDOFF_TOP).pg.v,ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/netlist.tcl)

# Constraints of each mode, with every corner loaded, then read back into a
# plain session that must time the layout exactly as the flow's own did
$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc $(HANDOFF_RUN)/layout.stamp $(HANDOFF_SPEFS) $(HANDOFF_LIB_LISTS) \
        flow/handoff/constraints.tcl flow/handoff/slack_summary.tcl flow/handoff/libraries.tcl tests/handoff/sdc_readback.tcl
	$(call handoff_run,sdc_$*,HANDOFF_LIBS=$(HANDOFF_RUN)/lib HANDOFF_ODB=$(HANDOFF_OUT)/6_final.odb HANDOFF_SPEFS="$(HANDOFF_SPEF_PAIRS)" \
	    HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ HANDOFF_SLACK=$(HANDOFF_RUN)/$*.slack \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl)
	$(call handoff_run,sdc_$*_readback,HANDOFF_LIBS=$(HANDOFF_RUN)/lib HANDOFF_ODB=$(HANDOFF_OUT)/6_final.odb HANDOFF_SPEFS="$(HANDOFF_SPEF_PAIRS)" \
	    HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ HANDOFF_SLACK=$(HANDOFF_RUN)/$*.slack \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit tests/handoff/sdc_readback.tcl) || { rm -f $@; exit 1; }
	tail -n 1 $(HANDOFF_RUN)/logs/sdc_$*_readback.log
	$(call handoff_record,$@,HANDOFF_SDC=$< ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl)

# Timing model of each corner, in a session of its own, from the mode's SDC
# without its driving cells
$(HANDOFF_RUN)/views_%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.tmp
	! grep -n 'set_driving_cell' $@.tmp
	mv $@.tmp $@

# Inputs of one gate on one net
# laypnr times them as switching together unless set_joint_inputs 0 is
# given, and then a gate whose inputs share a net has a faster early edge
# than sign-off's timer gives it, which takes them one by one. On the 1.3
# layout that put the model's hold from s_axil_rready 23.1 ps under flat
# timing. 0 has the model time as sign-off does. Left empty, the router's
# default stands, as it did for the released views, whose manifests must
# repeat.
HANDOFF_JOINT_INPUTS ?=
ifneq ($(filter-out 0 1,$(HANDOFF_JOINT_INPUTS)),)
$(error HANDOFF_JOINT_INPUTS is 0, 1 or empty, not "$(HANDOFF_JOINT_INPUTS)")
endif
HANDOFF_ROUTER_SETTINGS := $(HANDOFF_RUN)/router_settings.tcl

# Rewritten only when the setting changes, so that the models follow it
$(HANDOFF_ROUTER_SETTINGS): handoff-force
	mkdir -p $(@D)
	$(if $(HANDOFF_JOINT_INPUTS),echo 'set_joint_inputs $(HANDOFF_JOINT_INPUTS)',:) > $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# $(1) mode, $(2) corner
handoff_model = $(call handoff_run,lib_$(1)_$(2),HANDOFF_LIBS=$(HANDOFF_RUN)/lib HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) \
	    HANDOFF_ODB=$(HANDOFF_OUT)/6_final.odb HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(2).spef \
	    HANDOFF_SDC=$(HANDOFF_RUN)/views_$(1).sdc HANDOFF_LIBRARY=$(call handoff_model_name,$(1),$(2)) HANDOFF_LIB=$@ \
	    $(if $(HANDOFF_JOINT_INPUTS),HANDOFF_ROUTER_SETTINGS=$(HANDOFF_ROUTER_SETTINGS)) \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/timing_model.tcl); \
	$(call handoff_record,$@,HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_SDC=$(HANDOFF_RUN)/views_$(1).sdc \
	    $(if $(HANDOFF_JOINT_INPUTS),HANDOFF_JOINT_INPUTS=$(HANDOFF_JOINT_INPUTS) )ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/timing_model.tcl)

$(HANDOFF_OUT)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_RUN)/lib/%.list $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef $(HANDOFF_RUN)/views_func.sdc $(HANDOFF_RUN)/layout.stamp \
        $(HANDOFF_ROUTER_SETTINGS) flow/handoff/timing_model.tcl flow/handoff/libraries.tcl
	$(call handoff_model,func,$*)

$(HANDOFF_OUT)/$(HANDOFF_TOP)_shift_%.lib: $(HANDOFF_RUN)/lib/%.list $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef $(HANDOFF_RUN)/views_shift.sdc $(HANDOFF_RUN)/layout.stamp \
        $(HANDOFF_ROUTER_SETTINGS) flow/handoff/timing_model.tcl flow/handoff/libraries.tcl
	$(call handoff_model,shift,$*)

# Abstract
$(HANDOFF_OUT)/$(HANDOFF_TOP).lef: $(HANDOFF_RUN)/layout.stamp flow/handoff/abstract.tcl
	$(call handoff_run,lef,HANDOFF_ODB=$(HANDOFF_OUT)/6_final.odb HANDOFF_LEF=$@ HANDOFF_LEF_RAW=$(HANDOFF_RUN)/$(HANDOFF_TOP)_raw.lef \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/abstract.tcl)
	$(call handoff_record,$@,ROUTER -threads $(HANDOFF_THREADS) -exit flow/handoff/abstract.tcl)

# Pin order
$(HANDOFF_OUT)/$(HANDOFF_TOP).pins: $(HANDOFF_PINS)
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_record,$@,cp $< $(HANDOFF_OUT)/)

# Power reports of the final layout, as make power left them
# They are taken again on every run, since make power may have written them
# anew. A report that is missing, or of another stage, stops the hand-off.
$(HANDOFF_REPORTS) &: $(HANDOFF_RUN)/layout.stamp handoff-force
	for run in $(HANDOFF_POWER_RUNS); do \
	    report=$(HANDOFF_POWER)/final/$$run.rpt; \
	    [ -f $$report ] || { echo "$$report is missing: run make power LAYOUT_STAGE=final first"; exit 1; }; \
	    head -n 1 $$report | grep -q 'stage final$$' || { echo "$$report is not of the final layout"; exit 1; }; \
	    grep -q '^activity .*, window ' $$report || { echo "$$report states no activity window"; exit 1; }; \
	    cmp -s $$report $(HANDOFF_OUT)/power_$$run.rpt || cp $$report $(HANDOFF_OUT)/power_$$run.rpt; \
	    echo "cp $$report $(HANDOFF_OUT)/power_$$run.rpt" > $(HANDOFF_RUN)/commands/power_$$run.rpt; \
	done
	if [ -f $(HANDOFF_POWER)/final/layout.def ]; then \
	    cmp -s $(HANDOFF_POWER)/final/layout.def $(HANDOFF_OUT)/6_final.def \
	    || { echo "the power runs read another layout than $(HANDOFF_RESULTS)/6_final.def"; exit 1; }; \
	fi

handoff-force:

# Manifest
$(HANDOFF_OUT)/MANIFEST.rst: $(HANDOFF_FILES) flow/handoff/manifest.py flow/handoff/stamps.py
	python3 flow/handoff/manifest.py --folder $(HANDOFF_OUT) --commands $(HANDOFF_RUN)/commands --results $(HANDOFF_RESULTS) \
	    --power $(HANDOFF_POWER) --committed '$(HANDOFF_COMMITTED)' --model-modes '$(HANDOFF_MODEL_MODES)' \
	    --release $(HANDOFF_RELEASE) --target '$(HANDOFF_MANIFEST_TARGET)' --compare '$(HANDOFF_COMPARE_TARGET)' \
	    --kept '$(HANDOFF_KEPT)' $(HANDOFF_MANIFEST_EXTRA) > $(HANDOFF_RUN)/MANIFEST.rst.tmp
	mv $(HANDOFF_RUN)/MANIFEST.rst.tmp $@

# Rebuild from the same database, held against the committed manifest
handoff-compare:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-build HANDOFF_WORK=$(HANDOFF_WORK)/compare
	python3 tests/handoff/compare_manifest.py handoff/MANIFEST.rst $(HANDOFF_WORK)/compare/out

# Release 1.0
# Its views are built again from the release layout and its own power
# reports, with the func models alone as it was handed off, and held against
# its kept manifest. The folder is emptied first, so that no view of an
# earlier build is taken for a rebuilt one.
HANDOFF_1_0_RESULTS  ?= build/flow/results/asap7/$(HANDOFF_TOP)/base
HANDOFF_1_0_POWER    ?= build/power
HANDOFF_1_0_WORK     ?= build/handoff-1.0
HANDOFF_1_0_MANIFEST := handoff/1.0/MANIFEST.rst
handoff_1_0 = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_RELEASE=1.0 HANDOFF_MODEL_MODES=func HANDOFF_JOINT_INPUTS= \
	HANDOFF_RESULTS=$(HANDOFF_1_0_RESULTS) HANDOFF_POWER=$(HANDOFF_1_0_POWER) HANDOFF_WORK=$(HANDOFF_1_0_WORK) \
	HANDOFF_MANIFEST_TARGET='make handoff-1.0-manifest' HANDOFF_COMPARE_TARGET='make handoff-1.0' HANDOFF_KEPT= \
	handoff-build handoff-check

handoff-1.0:
	test -f $(HANDOFF_1_0_MANIFEST) || { echo "$(HANDOFF_1_0_MANIFEST) is missing"; exit 1; }
	rm -rf $(HANDOFF_1_0_WORK)/out $(HANDOFF_1_0_WORK)/work $(HANDOFF_1_0_WORK)/check
	$(handoff_1_0)
	python3 tests/handoff/compare_manifest.py $(HANDOFF_1_0_MANIFEST) $(HANDOFF_1_0_WORK)/out

handoff-1.0-manifest:
	rm -rf $(HANDOFF_1_0_WORK)/out $(HANDOFF_1_0_WORK)/work $(HANDOFF_1_0_WORK)/check
	$(handoff_1_0)
	mkdir -p $(dir $(HANDOFF_1_0_MANIFEST))
	cp $(HANDOFF_1_0_WORK)/out/MANIFEST.rst $(HANDOFF_1_0_MANIFEST)

# Release 1.1
# Its views are built again from the first ECO's layout and its own power
# reports, with the func and shift models as it was handed off, and held
# against its kept manifest, which is the one that release 1.1 committed.
HANDOFF_1_1_RESULTS  ?= build/eco1/flow/results/asap7/$(HANDOFF_TOP)/base
HANDOFF_1_1_POWER    ?= build/eco1/power
HANDOFF_1_1_WORK     ?= build/handoff-1.1
HANDOFF_1_1_MANIFEST := handoff/1.1/MANIFEST.rst

handoff-1.1:
	test -f $(HANDOFF_1_1_MANIFEST) || { echo "$(HANDOFF_1_1_MANIFEST) is missing"; exit 1; }
	rm -rf $(HANDOFF_1_1_WORK)/out $(HANDOFF_1_1_WORK)/work $(HANDOFF_1_1_WORK)/check
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_RELEASE=1.1 HANDOFF_JOINT_INPUTS= \
	    HANDOFF_RESULTS=$(HANDOFF_1_1_RESULTS) HANDOFF_POWER=$(HANDOFF_1_1_POWER) HANDOFF_WORK=$(HANDOFF_1_1_WORK) \
	    HANDOFF_MANIFEST_TARGET='make handoff' HANDOFF_COMPARE_TARGET='make handoff-compare' \
	    HANDOFF_KEPT=$(HANDOFF_1_0_MANIFEST) handoff-build handoff-check
	python3 tests/handoff/compare_manifest.py $(HANDOFF_1_1_MANIFEST) $(HANDOFF_1_1_WORK)/out

# Release 1.2
# The same from the second ECO's layout, with its power reports by laypnr,
# against the manifest that release 1.2 committed.
HANDOFF_1_2_RESULTS  ?= build/eco2/flow/results/asap7/$(HANDOFF_TOP)/base
HANDOFF_1_2_POWER    ?= build/eco2/power
HANDOFF_1_2_WORK     ?= build/handoff-1.2
HANDOFF_1_2_MANIFEST := handoff/1.2/MANIFEST.rst

handoff-1.2:
	test -f $(HANDOFF_1_2_MANIFEST) || { echo "$(HANDOFF_1_2_MANIFEST) is missing"; exit 1; }
	rm -rf $(HANDOFF_1_2_WORK)/out $(HANDOFF_1_2_WORK)/work $(HANDOFF_1_2_WORK)/check
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_RELEASE=1.2 HANDOFF_JOINT_INPUTS= \
	    HANDOFF_RESULTS=$(HANDOFF_1_2_RESULTS) HANDOFF_POWER=$(HANDOFF_1_2_POWER) HANDOFF_WORK=$(HANDOFF_1_2_WORK) \
	    HANDOFF_MANIFEST_TARGET='make handoff' HANDOFF_COMPARE_TARGET='make handoff-compare' \
	    HANDOFF_KEPT='$(HANDOFF_1_0_MANIFEST) $(HANDOFF_1_1_MANIFEST)' handoff-build handoff-check
	python3 tests/handoff/compare_manifest.py $(HANDOFF_1_2_MANIFEST) $(HANDOFF_1_2_WORK)/out

# Release 2.0
# The 1.5 GHz grade's views in a folder of their own, from its layout, power
# reports and constraints, with joint timing of inputs on one net turned off,
# and their manifest in handoff/2.0. The 1.3 views in handoff/ stay.
HANDOFF_2_0_WORK     ?= build/handoff-2.0
HANDOFF_2_0_MANIFEST := handoff/2.0/MANIFEST.rst
HANDOFF_2_0_VIEWS    := handoff/2.0

.PHONY: handoff-1500

handoff-1500:
	rm -rf $(HANDOFF_2_0_WORK)/out $(HANDOFF_2_0_WORK)/work $(HANDOFF_2_0_WORK)/check
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_RELEASE=2.0 HANDOFF_JOINT_INPUTS=0 \
	    HANDOFF_RESULTS=$(GRADE1500_FINAL) HANDOFF_POWER=build/grade1500/power HANDOFF_WORK=$(HANDOFF_2_0_WORK) \
	    HANDOFF_CONSTRAINTS=flow/constraints/grade1500 \
	    HANDOFF_MANIFEST_EXTRA="--views $(HANDOFF_2_0_VIEWS)/ --kept-names 1.3=handoff/MANIFEST.rst" \
	    HANDOFF_MANIFEST_TARGET='make handoff-1500' HANDOFF_COMPARE_TARGET='make handoff-1500' \
	    HANDOFF_KEPT='$(HANDOFF_1_0_MANIFEST) $(HANDOFF_1_1_MANIFEST) $(HANDOFF_1_2_MANIFEST)' \
	    handoff-build handoff-check
	mkdir -p $(HANDOFF_2_0_VIEWS)
	rm -f $(addprefix $(HANDOFF_2_0_VIEWS)/,$(HANDOFF_COMMITTED))
	cd $(HANDOFF_2_0_WORK)/out && cp $(HANDOFF_COMMITTED) MANIFEST.rst $(abspath $(HANDOFF_2_0_VIEWS))/
	@echo "handoff-1500: the grade's views in $(HANDOFF_2_0_WORK)/out, text views in $(HANDOFF_2_0_VIEWS)"

# The readback on bad inputs: the flow's own constraints, which need the
# flow's variable and sign-off's helper, and the written ones less their
# clock uncertainty, which time every path differently
handoff-readback-bad: $(HANDOFF_OUT)/$(HANDOFF_TOP)_func.sdc
	mkdir -p $(HANDOFF_RUN)/bad
	sed '/^set_clock_uncertainty/d' $< > $(HANDOFF_RUN)/bad/$(HANDOFF_TOP)_func_no_uncertainty.sdc
	for sdc in $(HANDOFF_CONSTRAINTS)/func.sdc $(HANDOFF_RUN)/bad/$(HANDOFF_TOP)_func_no_uncertainty.sdc; do \
	    echo "== $$sdc read back"; \
	    ! HANDOFF_LIBS=$(HANDOFF_RUN)/lib HANDOFF_ODB=$(HANDOFF_OUT)/6_final.odb HANDOFF_SPEFS="$(HANDOFF_SPEF_PAIRS)" \
	        HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/func.sdc HANDOFF_SDC_OUT=$$sdc HANDOFF_SLACK=$(HANDOFF_RUN)/func.slack \
	        $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit tests/handoff/sdc_readback.tcl > $(HANDOFF_RUN)/bad/readback.log 2>&1 || exit 1; \
	    grep -h -m 3 '^FAIL\|^differs' $(HANDOFF_RUN)/bad/readback.log; \
	done

# Bad input of the model check: a model of the placed layout with its clock
# trees, whose wires are estimated, kept in tests/handoff/bad
handoff-bad-model: $(HANDOFF_RUN)/lib/SS.list $(HANDOFF_RUN)/views_func.sdc $(HANDOFF_RUN)/flow_settings.txt
	HANDOFF_LIBS=$(HANDOFF_RUN)/lib HANDOFF_CORNER=SS HANDOFF_ODB=$(HANDOFF_1_0_RESULTS)/4_cts.odb \
	    HANDOFF_RC_SETTINGS=$(call handoff_setting,SET_RC_TCL) HANDOFF_SDC=$(HANDOFF_RUN)/views_func.sdc \
	    HANDOFF_LIB=$(HANDOFF_RUN)/$(HANDOFF_TOP)_SS_cts.lib \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit tests/handoff/bad/cts_model.tcl > $(HANDOFF_RUN)/logs/bad_model.log 2>&1
	gzip -n -c $(HANDOFF_RUN)/$(HANDOFF_TOP)_SS_cts.lib > tests/handoff/bad/$(HANDOFF_TOP)_SS_cts.lib.gz

# Router trial
# laypnr extracts the SS corner and times the flat layout with the model
# check's func constraints, and both are held against openroad's, which equal
# sign-off's. It passes once laypnr can take those two steps over.
HANDOFF_TRIAL                 := $(HANDOFF_WORK)/router_trial
HANDOFF_TRIAL_PERCENT         := 1
HANDOFF_TRIAL_SLACK_PS        := 0.5

handoff-router-trial: $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.spef $(HANDOFF_WORK)/check/func/layout_SS.tsv $(HANDOFF_RUN)/lib/SS.list
	mkdir -p $(HANDOFF_TRIAL)
	HANDOFF_LEFS="$(call handoff_setting,TECH_LEF) $(call handoff_setting,SC_LEF) $(call handoff_setting,ADDITIONAL_LEFS)" \
	    HANDOFF_DEF=$(HANDOFF_OUT)/6_final.def HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_TRIAL)/$(HANDOFF_TOP)_SS.spef \
	    HANDOFF_RC_RULES=$(call handoff_setting,RCX_RULES) HANDOFF_RC_MODEL=0 HANDOFF_RC_SETTINGS=$(call handoff_setting,SET_RC_TCL) \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit flow/handoff/extract.tcl > $(HANDOFF_TRIAL)/spef_SS.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_TRIAL)/spef_SS.log; exit 1; }
	HANDOFF_SIDE=flat HANDOFF_LEFS="$(call handoff_setting,TECH_LEF) $(call handoff_setting,SC_LEF) $(call handoff_setting,ADDITIONAL_LEFS)" \
	    HANDOFF_LIBS=$(HANDOFF_RUN)/lib HANDOFF_CORNER=SS HANDOFF_DEF=$(HANDOFF_OUT)/6_final.def \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.spef HANDOFF_COMPARE_SDC=$(HANDOFF_WORK)/check/func/compare_flat.sdc \
	    HANDOFF_PORT_TIMING=$(HANDOFF_TRIAL)/layout_SS.tsv \
	    $(HANDOFF_ROUTER) -threads $(HANDOFF_THREADS) -exit tests/handoff/port_timing.tcl > $(HANDOFF_TRIAL)/layout_SS.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_TRIAL)/layout_SS.log; exit 1; }
	status=0; \
	python3 tests/handoff/spef_totals.py $(HANDOFF_OUT)/$(HANDOFF_TOP)_SS.spef $(HANDOFF_TRIAL)/$(HANDOFF_TOP)_SS.spef \
	    $(HANDOFF_TRIAL_PERCENT) || status=1; \
	python3 tests/handoff/model_timing.py differ $(HANDOFF_WORK)/check/func/layout_SS.tsv $(HANDOFF_TRIAL)/layout_SS.tsv \
	    $(HANDOFF_TRIAL_SLACK_PS) || status=1; \
	exit $$status

# New layouts of a line (1.4 and 2.1, then 1.5 and 2.2)
# Each new layout's views in a folder of their own, as for release 2.0. The
# views are copied before their checks run, so that a listed miss of a check
# leaves them in place while it still fails the target.
# $(1) release, $(2) layout results, $(3) power reports, $(4) constraints,
# $(5) target, and for handoff_line_make $(6) the targets of the inner make
handoff_line_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) HANDOFF_RELEASE=$(1) \
	HANDOFF_JOINT_INPUTS=0 HANDOFF_RESULTS=$(2) HANDOFF_POWER=$(3) HANDOFF_WORK=build/handoff-$(1) \
	HANDOFF_CONSTRAINTS=$(4) HANDOFF_MANIFEST_EXTRA="--views handoff/$(1)/ --kept-names 1.3=handoff/MANIFEST.rst" \
	HANDOFF_MANIFEST_TARGET='make $(5)' HANDOFF_COMPARE_TARGET='make $(5)' \
	HANDOFF_KEPT='$(HANDOFF_1_0_MANIFEST) $(HANDOFF_1_1_MANIFEST) $(HANDOFF_1_2_MANIFEST)' $(6)

define handoff_line
	rm -rf build/handoff-$(1)/out build/handoff-$(1)/work build/handoff-$(1)/check
	$(call handoff_line_make,$(1),$(2),$(3),$(4),$(5),handoff-build)
	mkdir -p handoff/$(1)
	rm -f $(addprefix handoff/$(1)/,$(HANDOFF_COMMITTED))
	cd build/handoff-$(1)/out && cp $(HANDOFF_COMMITTED) MANIFEST.rst $(abspath handoff/$(1))/
	@echo "$(5): views in build/handoff-$(1)/out, text views in handoff/$(1)"
	$(call handoff_line_make,$(1),$(2),$(3),$(4),$(5),handoff-check)
endef

.PHONY: handoff-eco5 handoff-grade22

handoff-eco5:
	$(call handoff_line,1.5,$(ECO5_FINAL),build/eco5/power,$(ECO5_CONSTRAINTS),handoff-eco5)

handoff-grade22:
	$(call handoff_line,2.2,$(GRADE22_FINAL),build/grade22/power,$(GRADE22_CONSTRAINTS),handoff-grade22)
