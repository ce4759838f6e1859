# The 1.3 layout timed at the grade's clocks, by endpoint class
#   make grade1500-whatif       endpoint lists of the 1.3 layout at 666 and 709 ps (SS),
#                               at FF and in shift, and the class table
#   make grade1500-whatif-bad   a list cut short and a line out of form must fail
# WHATIF_LAYOUT names another routed layout, such as the grade's own. The
# 1.3 layout is outside the build since release 1.4 and is built at commit
# 3c6d6ca.

WHATIF_DIR      ?= build/grade1500/whatif
WHATIF_LAYOUT   ?= build/eco3/flow/results/asap7/dibber_udc/base/6_final.def
WHATIF_BOUND    ?= 50
WHATIF_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
WHATIF_MACROS   := $(shell sed -n 's/^FLOW_MACROS *= *//p' flow/config.mk)
WHATIF_OPENROAD := TMPDIR=/tmp timeout 1800 openroad -no_init -no_splash -threads 2

.PHONY: grade1500-whatif grade1500-whatif-bad

# Parasitics as sign-off extracts them
$(WHATIF_DIR)/layout.spef: $(WHATIF_LAYOUT) tests/clocktree/signoff_parasitics.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$< LAYOUT_SPEF=$@.part LAYOUT_MACROS='$(WHATIF_MACROS)' ASAP7_PLATFORM=$(WHATIF_PLATFORM) \
	    $(WHATIF_OPENROAD) -exit tests/clocktree/signoff_parasitics.tcl > $(WHATIF_DIR)/spef.log 2>&1 \
	    || { tail -n 20 $(WHATIF_DIR)/spef.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# One list a run: NAME = SDC_CORNER_DELAY
whatif_field = $(word $(2),$(subst _, ,$(1)))
WHATIF_RUNS := func_1500_SS_max func_SS_max func_1500_FF_min shift_SS_max shift_FF_min

$(WHATIF_DIR)/%.tsv: $(WHATIF_LAYOUT) $(WHATIF_DIR)/layout.spef tests/grade/endpoints.tcl tests/paths/layout.tcl
	PATHS_DEF=$< PATHS_SPEF=$(WHATIF_DIR)/layout.spef \
	PATHS_SDC=flow/constraints/$(if $(filter func_1500_%,$*),func_1500,$(call whatif_field,$*,1)).sdc \
	PATHS_CORNER=$(call whatif_field,$(patsubst func_1500_%,func_%,$*),2) \
	PATHS_DELAY=$(call whatif_field,$(patsubst func_1500_%,func_%,$*),3) \
	PATHS_SLACK_MAX=$(WHATIF_BOUND) PATHS_REPORT=$@ ASAP7_PLATFORM=$(WHATIF_PLATFORM) PATHS_MACROS='$(WHATIF_MACROS)' \
	    $(WHATIF_OPENROAD) -exit tests/grade/endpoints.tcl > $(WHATIF_DIR)/$*.log 2>&1 \
	    || { tail -n 20 $(WHATIF_DIR)/$*.log; exit 1; }

grade1500-whatif: $(addprefix $(WHATIF_DIR)/,$(addsuffix .tsv,$(WHATIF_RUNS))) tests/grade/endpoint_classes.py
	python3 tests/grade/endpoint_classes.py $(WHATIF_DIR)/func_1500_SS_max.tsv --bound $(WHATIF_BOUND) \
	    --other $(WHATIF_DIR)/func_SS_max.tsv --other-label '709 ps' --worst 3 > $(WHATIF_DIR)/classes.txt
	for run in func_1500_FF_min shift_SS_max shift_FF_min; do \
	    echo "$$run: $$(head -n 1 $(WHATIF_DIR)/$$run.tsv | cut -f 2-), $$(grep -c '^path' $(WHATIF_DIR)/$$run.tsv) endpoints below +$(WHATIF_BOUND) ps"; \
	done > $(WHATIF_DIR)/others.txt
	cat $(WHATIF_DIR)/classes.txt $(WHATIF_DIR)/others.txt

grade1500-whatif-bad: $(WHATIF_DIR)/func_1500_SS_max.tsv tests/grade/endpoint_classes.py
	mkdir -p $(WHATIF_DIR)/bad
	head -n -1 $< > $(WHATIF_DIR)/bad/cut.tsv
	awk -F'\t' -v OFS='\t' 'NR == 3 { $$2 = "" } 1' $< > $(WHATIF_DIR)/bad/field.tsv
	! python3 tests/grade/endpoint_classes.py $(WHATIF_DIR)/bad/cut.tsv > /dev/null 2> $(WHATIF_DIR)/bad/cut.err
	grep -q 'cut short' $(WHATIF_DIR)/bad/cut.err
	! python3 tests/grade/endpoint_classes.py $(WHATIF_DIR)/bad/field.tsv > /dev/null 2> $(WHATIF_DIR)/bad/field.err
	grep -q 'out of form' $(WHATIF_DIR)/bad/field.err
	@echo "grade1500-whatif-bad: the cut list and the bad line both failed"

# Placement to sign-off
# The 1.0 layout's loss per class from its placement (estimated wires, ideal
# clocks) to sign-off's extraction, at 709 ps, is taken from the grade's
# placed figure of each class to judge it before routing.
WHATIF_BASE     := build/flow/results/asap7/dibber_udc/base
WHATIF_PLACED   ?= build/grade1500/flow/results/asap7/dibber_udc/base/3_place.def
WHATIF_WIDE     := 200

$(WHATIF_DIR)/base_final.spef: $(WHATIF_BASE)/6_final.def tests/clocktree/signoff_parasitics.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$< LAYOUT_SPEF=$@.part LAYOUT_MACROS='$(WHATIF_MACROS)' ASAP7_PLATFORM=$(WHATIF_PLATFORM) \
	    $(WHATIF_OPENROAD) -exit tests/clocktree/signoff_parasitics.tcl > $(WHATIF_DIR)/base_spef.log 2>&1 \
	    || { tail -n 20 $(WHATIF_DIR)/base_spef.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# $(1) list, $(2) DEF, $(3) SPEF or empty, $(4) SDC
define whatif_list
	mkdir -p $(dir $(1))
	PATHS_DEF=$(2) PATHS_SPEF='$(3)' PATHS_SDC=$(4) PATHS_CORNER=SS PATHS_DELAY=max PATHS_SLACK_MAX=$(WHATIF_WIDE) \
	PATHS_REPORT=$(1) ASAP7_PLATFORM=$(WHATIF_PLATFORM) PATHS_MACROS='$(WHATIF_MACROS)' \
	    $(WHATIF_OPENROAD) -exit tests/grade/endpoints.tcl > $(1:.tsv=.log) 2>&1 \
	    || { tail -n 20 $(1:.tsv=.log); exit 1; }
endef

$(WHATIF_DIR)/base_placed.tsv: $(WHATIF_BASE)/3_place.def tests/grade/endpoints.tcl
	$(call whatif_list,$@,$<,,flow/constraints/func.sdc)

$(WHATIF_DIR)/base_final.tsv: $(WHATIF_BASE)/6_final.def $(WHATIF_DIR)/base_final.spef tests/grade/endpoints.tcl
	$(call whatif_list,$@,$<,$(WHATIF_DIR)/base_final.spef,flow/constraints/func.sdc)

$(WHATIF_DIR)/grade_placed.tsv: $(WHATIF_PLACED) tests/grade/endpoints.tcl flow/constraints/func_1500.sdc
	$(call whatif_list,$@,$<,,flow/constraints/func_1500.sdc)

.PHONY: grade1500-placed-classes

grade1500-placed-classes: $(WHATIF_DIR)/grade_placed.tsv $(WHATIF_DIR)/base_placed.tsv $(WHATIF_DIR)/base_final.tsv
	python3 tests/grade/endpoint_classes.py $< --bound $(WHATIF_BOUND) \
	    --column '1.0 placed=$(WHATIF_DIR)/base_placed.tsv' --column '1.0 signed off=$(WHATIF_DIR)/base_final.tsv' \
	    --loss '1.0 placed' '1.0 signed off' | tee $(WHATIF_DIR)/placed_classes.txt
