# Records of the routed layout
#   make density-image   runs/layout_density.png: macros, cell density and clock gates
#   make paths           runs/paths_final.rst: worst setup paths at SS and hold paths at FF,
#                        of all paths and of the functional ones, on sign-off's extraction
#   make paths-broken    the table writer on a cut list, a bad line, a missing list, a
#                        scan path among the functional ones, a sign-off run of another
#                        layout and one whose figure the table misses, each of which must fail
#   make crossings       CROSSINGS_NAME's rows in runs/crossings.rst: the worst setup at SS and
#                        hold at FF of the crossings between clk_core and clk_reg, both ways,
#                        and the bound on clk_reg's arrival that follows
#   make crossings-broken  the crossing table's writer on a missing list, a path without its
#                        slack and a line it cannot parse, each of which must fail
# RECORDS_RESULTS points at another layout's results and RECORDS_RUN names it.
# PATHS_OUT is the table's file, DENSITY_OUT the picture's, and PATHS_SIGNOFF
# and PATHS_DESIGN the recorded sign-off figures that the table is held
# against. PATHS_SIGNOFF_RUN is the report of a sign-off run on the same
# layout, whose figures for the table's mode and corners the table must meet
# within PATHS_TOLERANCE ps; set it empty to leave that comparison out.
# CROSSINGS_NAME names the layout in the crossing table, and CROSSINGS_DIGEST,
# when given, is the start of the released DEF's sha256, which the copy must
# match.

RECORDS_DIR      ?= build/records
RECORDS_RESULTS  ?= build/flow/results/asap7/dibber_udc/base
RECORDS_RUN      ?= $(RECORDS_RESULTS)/6_final.def
RECORDS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
RECORDS_MACROS   := $(shell sed -n 's/^FLOW_MACROS *= *//p' flow/config.mk)
RECORDS_LAYOUT    = $(RECORDS_DIR)/layout
RECORDS_OPENROAD     := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -no_splash -threads 2

.PHONY: density-image paths paths-broken crossings crossings-broken records-force

# Copy of the layout, so that every record reads one layout while the flow
# goes on writing its own. A change of RECORDS_RESULTS copies anew, even
# from an older layout.
$(RECORDS_LAYOUT)/results: records-force
	mkdir -p $(@D)
	echo '$(RECORDS_RESULTS)' | cmp -s - $@ || echo '$(RECORDS_RESULTS)' > $@

$(RECORDS_LAYOUT)/6_final.def: $(RECORDS_RESULTS)/6_final.def $(RECORDS_LAYOUT)/results
	mkdir -p $(@D)
	cp $(RECORDS_RESULTS)/6_final.def $(@D)/
	echo "$(RECORDS_RESULTS), copied $$(date -u '+%F %H:%M') UTC" > $(@D)/source

# Picture
# The GUI's exit code is always 0, so the script's closing line decides, and
# the picture goes to runs/ only after it.
density-image: $(RECORDS_LAYOUT)/6_final.def flow/layout_density.tcl
	rm -f $(RECORDS_DIR)/layout_density.png
	FLOW_DEF=$< FLOW_IMAGE=$(abspath $(RECORDS_DIR)/layout_density.png) FLOW_IMAGE_WIDTH=1600 \
	FLOW_LEFS='$(RECORDS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(RECORDS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(RECORDS_MACROS),$(RECORDS_PLATFORM)/lef/$(macro).lef)' \
	FLOW_TARGET='make density-image' \
	    $(RECORDS_OPENROAD) -gui flow/layout_density.tcl > $(RECORDS_DIR)/density_image.log 2>&1
	grep -q '^Picture written' $(RECORDS_DIR)/density_image.log && test -s $(RECORDS_DIR)/layout_density.png \
	    || { tail -n 20 $(RECORDS_DIR)/density_image.log; exit 1; }
	cp $(RECORDS_DIR)/layout_density.png $(DENSITY_OUT)
	@echo "$(DENSITY_OUT) from $$(cat $(RECORDS_LAYOUT)/source)"

# Parasitics as sign-off extracts them
# The flow's SPEF has no via resistance and times the worst paths several ps
# kinder than sign-off, so the table times this extraction instead. It is one
# set for every corner, as sign-off's is on ASAP7.
$(RECORDS_LAYOUT)/signoff.spef: $(RECORDS_LAYOUT)/6_final.def tests/clocktree/signoff_parasitics.tcl tests/power/layout.tcl
	LAYOUT_DEF=$< LAYOUT_SPEF=$@.part LAYOUT_MACROS='$(RECORDS_MACROS)' ASAP7_PLATFORM=$(RECORDS_PLATFORM) \
	    $(RECORDS_OPENROAD) -exit tests/clocktree/signoff_parasitics.tcl > $(RECORDS_LAYOUT)/signoff_spef.log 2>&1 \
	    || { tail -n 20 $(RECORDS_LAYOUT)/signoff_spef.log; rm -f $@.part; exit 1; }
	mv $@.part $@

# Worst paths, one corner a run
PATHS_MODE     ?= func
PATHS_SDC      ?= flow/constraints/$(PATHS_MODE).sdc
paths_delay_SS  = max
paths_delay_FF  = min
paths_count_SS  = 10
paths_count_FF  = 5

# Each run writes the corner's list of all paths and of the functional ones
$(RECORDS_DIR)/paths/%.tsv $(RECORDS_DIR)/functional/%.tsv: $(RECORDS_LAYOUT)/6_final.def $(RECORDS_LAYOUT)/signoff.spef \
                                                         tests/paths/worst_paths.tcl tests/paths/layout.tcl $(PATHS_SDC)
	mkdir -p $(RECORDS_DIR)/paths $(RECORDS_DIR)/functional
	PATHS_CORNER=$* PATHS_DEF=$< PATHS_SPEF=$(RECORDS_LAYOUT)/signoff.spef PATHS_SDC=$(PATHS_SDC) \
	PATHS_DELAY=$(paths_delay_$*) PATHS_COUNT=$(paths_count_$*) \
	PATHS_REPORT=$(RECORDS_DIR)/paths/$*.tsv.part PATHS_FUNCTIONAL_REPORT=$(RECORDS_DIR)/functional/$*.tsv.part \
	ASAP7_PLATFORM=$(RECORDS_PLATFORM) PATHS_MACROS='$(RECORDS_MACROS)' \
	    $(RECORDS_OPENROAD) -exit tests/paths/worst_paths.tcl > $(RECORDS_DIR)/paths/$*.log 2>&1 \
	    || { tail -n 20 $(RECORDS_DIR)/paths/$*.log; rm -f $(RECORDS_DIR)/*/$*.tsv.part; exit 1; }
	mv $(RECORDS_DIR)/paths/$*.tsv.part $(RECORDS_DIR)/paths/$*.tsv
	mv $(RECORDS_DIR)/functional/$*.tsv.part $(RECORDS_DIR)/functional/$*.tsv

PATHS_OUT     ?= runs/paths_final.rst
DENSITY_OUT   ?= runs/layout_density.png
PATHS_SIGNOFF ?= runs/signoff.csv
PATHS_DESIGN  ?= dibber_udc
# The sign-off run of each configuration stands where make signoff,
# signoff-eco1 and signoff-eco2 leave it
PATHS_SIGNOFF_RUN ?= build/signoff/$(if $(filter dibber_udc_%,$(PATHS_DESIGN)),$(PATHS_DESIGN:dibber_udc_%=%),full)/report.json
PATHS_TOLERANCE   ?= 1
PATHS_TABLE = python3 tests/paths/path_table.py --signoff $(PATHS_SIGNOFF) --design $(PATHS_DESIGN) \
	--setup-count $(paths_count_SS) --hold-count $(paths_count_FF) --mode $(PATHS_MODE) \
	--layout $(RECORDS_LAYOUT)/6_final.def --tolerance $(PATHS_TOLERANCE)
PATHS_LISTS = $(foreach list,paths functional,$(RECORDS_DIR)/$(list)/SS.tsv $(RECORDS_DIR)/$(list)/FF.tsv)
# $(1) setup, $(2) hold, $(3) functional setup, $(4) functional hold
paths_table = $(PATHS_TABLE) --setup $(1) --hold $(2) --functional-setup $(3) --functional-hold $(4)

paths: $(PATHS_LISTS) tests/paths/path_table.py
	$(call paths_table,$(RECORDS_DIR)/paths/SS.tsv,$(RECORDS_DIR)/paths/FF.tsv,$(RECORDS_DIR)/functional/SS.tsv,$(RECORDS_DIR)/functional/FF.tsv) \
	    --signoff-run '$(PATHS_SIGNOFF_RUN)' --run "$(RECORDS_RUN)" --out $(PATHS_OUT)

# A list cut short, a path line without its slack, a missing list and a
# functional list that holds a scan path must all fail. So must a sign-off
# run of another layout and one whose worst setup lies 2 ps below the
# table's, each for that reason.
paths-broken: $(PATHS_LISTS) tests/paths/path_table.py tests/paths/bad_signoff_runs.py
	mkdir -p $(RECORDS_DIR)/broken
	head -n -1 $(RECORDS_DIR)/paths/FF.tsv > $(RECORDS_DIR)/broken/FF.tsv
	awk -F'\t' -v OFS='\t' 'NR == 3 { $$2 = "" } 1' $(RECORDS_DIR)/paths/SS.tsv > $(RECORDS_DIR)/broken/SS.tsv
	! $(call paths_table,$(RECORDS_DIR)/paths/SS.tsv,$(RECORDS_DIR)/broken/FF.tsv,$(RECORDS_DIR)/functional/SS.tsv,$(RECORDS_DIR)/functional/FF.tsv) \
	    --run broken --out $(RECORDS_DIR)/broken/paths.rst
	! $(call paths_table,$(RECORDS_DIR)/broken/SS.tsv,$(RECORDS_DIR)/paths/FF.tsv,$(RECORDS_DIR)/functional/SS.tsv,$(RECORDS_DIR)/functional/FF.tsv) \
	    --run broken --out $(RECORDS_DIR)/broken/paths.rst
	! $(call paths_table,$(RECORDS_DIR)/broken/missing.tsv,$(RECORDS_DIR)/paths/FF.tsv,$(RECORDS_DIR)/functional/SS.tsv,$(RECORDS_DIR)/functional/FF.tsv) \
	    --run broken --out $(RECORDS_DIR)/broken/paths.rst
	grep -q '/SI	' $(RECORDS_DIR)/paths/FF.tsv
	! $(call paths_table,$(RECORDS_DIR)/paths/SS.tsv,$(RECORDS_DIR)/paths/FF.tsv,$(RECORDS_DIR)/functional/SS.tsv,$(RECORDS_DIR)/paths/FF.tsv) \
	    --run broken --out $(RECORDS_DIR)/broken/paths.rst
	python3 tests/paths/bad_signoff_runs.py --setup $(RECORDS_DIR)/paths/SS.tsv --hold $(RECORDS_DIR)/paths/FF.tsv \
	    --setup-count $(paths_count_SS) --hold-count $(paths_count_FF) --layout $(RECORDS_LAYOUT)/6_final.def \
	    --mode $(PATHS_MODE) --miss 2 $(RECORDS_DIR)/broken
	! $(call paths_table,$(RECORDS_DIR)/paths/SS.tsv,$(RECORDS_DIR)/paths/FF.tsv,$(RECORDS_DIR)/functional/SS.tsv,$(RECORDS_DIR)/functional/FF.tsv) \
	    --signoff-run $(RECORDS_DIR)/broken/other_layout.json --run broken --out $(RECORDS_DIR)/broken/paths.rst \
	    2> $(RECORDS_DIR)/broken/other_layout.err
	grep -q 'read another layout' $(RECORDS_DIR)/broken/other_layout.err
	! $(call paths_table,$(RECORDS_DIR)/paths/SS.tsv,$(RECORDS_DIR)/paths/FF.tsv,$(RECORDS_DIR)/functional/SS.tsv,$(RECORDS_DIR)/functional/FF.tsv) \
	    --signoff-run $(RECORDS_DIR)/broken/missed_setup.json --run broken --out $(RECORDS_DIR)/broken/paths.rst \
	    > /dev/null 2> $(RECORDS_DIR)/broken/missed_setup.err
	grep -q 'worst setup slack at $(PATHS_MODE) SS .* by 2.0 ps, more than' $(RECORDS_DIR)/broken/missed_setup.err
	@echo "paths-broken: the cut list, the bad line, the missing list, the scan path, the other layout's"
	@echo "sign-off run and the setup figure 2 ps off sign-off's all failed"

# Crossings between the clocks, one corner a run
$(RECORDS_DIR)/crossings/%.tsv: $(RECORDS_LAYOUT)/6_final.def $(RECORDS_LAYOUT)/signoff.spef \
                                tests/paths/crossings.tcl tests/paths/layout.tcl $(PATHS_SDC)
	mkdir -p $(@D)
	PATHS_CORNER=$* PATHS_DEF=$< PATHS_SPEF=$(RECORDS_LAYOUT)/signoff.spef PATHS_SDC=$(PATHS_SDC) \
	PATHS_DELAY=$(paths_delay_$*) PATHS_REPORT=$@.part \
	ASAP7_PLATFORM=$(RECORDS_PLATFORM) PATHS_MACROS='$(RECORDS_MACROS)' \
	    $(RECORDS_OPENROAD) -exit tests/paths/crossings.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; rm -f $@.part; exit 1; }
	mv $@.part $@

CROSSINGS_OUT    ?= runs/crossings.rst
CROSSINGS_NAME   ?=
CROSSINGS_DIGEST ?=
CROSSINGS_LISTS   = $(RECORDS_DIR)/crossings/SS.tsv $(RECORDS_DIR)/crossings/FF.tsv
CROSSINGS_TABLE   = python3 tests/paths/crossing_table.py --name '$(CROSSINGS_NAME)' --digest '$(CROSSINGS_DIGEST)' \
	--layout $(RECORDS_LAYOUT)/6_final.def --constraints $(PATHS_SDC) \
	--sources tests/paths/crossings.tcl tests/paths/layout.tcl tests/paths/crossing_table.py $(PATHS_SDC)

crossings: $(CROSSINGS_LISTS) tests/paths/crossing_table.py
	$(CROSSINGS_TABLE) --setup $(RECORDS_DIR)/crossings/SS.tsv --hold $(RECORDS_DIR)/crossings/FF.tsv --out $(CROSSINGS_OUT)

# A missing list, a path line without its slack and a line that is none of
# the list's kinds must each fail, for that reason, on a copy of the table
crossings-broken: $(CROSSINGS_LISTS) tests/paths/crossing_table.py
	mkdir -p $(RECORDS_DIR)/broken
	rm -f $(RECORDS_DIR)/broken/missing.tsv
	cp $(CROSSINGS_OUT) $(RECORDS_DIR)/broken/crossings.rst
	awk -F'\t' -v OFS='\t' '$$1 == "path" && !done { $$2 = ""; done = 1 } 1' $(RECORDS_DIR)/crossings/SS.tsv \
	    > $(RECORDS_DIR)/broken/no_slack.tsv
	awk 'NR == 4 { print "slack 0.0412 ps" } 1' $(RECORDS_DIR)/crossings/FF.tsv > $(RECORDS_DIR)/broken/unparsed.tsv
	! $(CROSSINGS_TABLE) --name broken --setup $(RECORDS_DIR)/broken/missing.tsv --hold $(RECORDS_DIR)/crossings/FF.tsv \
	    --out $(RECORDS_DIR)/broken/crossings.rst 2> $(RECORDS_DIR)/broken/missing.err
	grep -q 'missing.tsv: cannot read' $(RECORDS_DIR)/broken/missing.err
	! $(CROSSINGS_TABLE) --name broken --setup $(RECORDS_DIR)/broken/no_slack.tsv --hold $(RECORDS_DIR)/crossings/FF.tsv \
	    --out $(RECORDS_DIR)/broken/crossings.rst 2> $(RECORDS_DIR)/broken/no_slack.err
	grep -q "no_slack.tsv:[0-9]*: '' is not a number" $(RECORDS_DIR)/broken/no_slack.err
	! $(CROSSINGS_TABLE) --name broken --setup $(RECORDS_DIR)/crossings/SS.tsv --hold $(RECORDS_DIR)/broken/unparsed.tsv \
	    --out $(RECORDS_DIR)/broken/crossings.rst 2> $(RECORDS_DIR)/broken/unparsed.err
	grep -q 'unparsed.tsv:4: cannot parse' $(RECORDS_DIR)/broken/unparsed.err
	cmp $(CROSSINGS_OUT) $(RECORDS_DIR)/broken/crossings.rst
	@cat $(RECORDS_DIR)/broken/missing.err $(RECORDS_DIR)/broken/no_slack.err $(RECORDS_DIR)/broken/unparsed.err
	@echo "crossings-broken: the missing list, the path without its slack and the unparsed line all failed"
