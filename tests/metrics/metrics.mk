# Clock-gate share, SLVT share, cell count and utilization of the stage's
# layout, with spare cells (instance names spare_*) counted apart, and from
# the clock tree on the skew and insertion delay at the port registers of both
# clocks at each corner (stage settings in tests/power/power.mk)
#   make metrics          the stage's layout at TT, SS and FF
#   make metrics METRICS_CORNERS=SS   one corner alone
#   make metrics-broken   a copy of the DEF with every cell SLVT and the clock
#                         gates' outputs cut, which must fail both shares, and
#                         one whose pixel path and correction cells are named
#                         as spares, which must fail the gated share without
#                         spares while the share with them stays above 90%
#   make metrics-spares-bad   used spares lists that must fail the run, on a
#                         layout with spare clusters
# Another layout, such as an ECO's, goes through the power runs' copy of it:
#   make metrics LAYOUT_STAGE=final LAYOUT_RESULTS=DIR POWER_DIR=OUT METRICS_DIR=OUT
# From release 1.3 the spare cells that the ECO uses count as functional
# cells: METRICS_SPARES_USED=LIST names the stage's used spares list.

METRICS_DIR     ?= build/metrics
METRICS_WORK     = $(METRICS_DIR)/$(LAYOUT_STAGE)
METRICS_CORNERS ?= TT SS FF
METRICS_SDC     ?= flow/constraints/func.sdc
METRICS_MAX_UTILIZATION ?= $(shell sed -n 's/^export FLOW_MAX_UTILIZATION *= *//p' flow/config.mk)
METRICS_SPARES_USED ?=
export METRICS_SDC METRICS_MAX_UTILIZATION METRICS_SPARES_USED

.PHONY: metrics metrics-broken metrics-layout metrics-spares-bad
.SECONDARY: $(foreach corner,$(METRICS_CORNERS),$(METRICS_WORK)/$(corner).txt)

# The layout is the copy that the power runs read (tests/power/power.mk). Its
# record is kept here too, so that reports of another layout are made afresh
# even where the copy is older than they are.
$(METRICS_WORK)/layout.source: $(POWER_WORK)/layout.source metrics-layout
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

metrics-layout:

# Timer of the reports (METRICS_TOOL in tools/power.mk), kept beside them so
# that a change of timer makes them again
$(METRICS_WORK)/timer: metrics-layout
	@mkdir -p $(@D)
	@echo "$(METRICS_TOOL)" | cmp -s - $@ || echo "$(METRICS_TOOL)" > $@

# Used spares list and its digest, kept beside the reports so that another
# list or none makes them again
$(METRICS_WORK)/spares_used: metrics-layout
	@mkdir -p $(@D)
	@test -z "$(METRICS_SPARES_USED)" || test -s "$(METRICS_SPARES_USED)" \
	    || { echo "No used spares list at $(METRICS_SPARES_USED)"; exit 1; }
	@echo "$(or $(METRICS_SPARES_USED),none)$(if $(METRICS_SPARES_USED), $$(sha256sum < $(METRICS_SPARES_USED) | cut -c1-64))" \
	    > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(METRICS_WORK)/%.txt: $(POWER_WORK)/layout.def $(METRICS_WORK)/layout.source $(METRICS_WORK)/timer \
                       $(METRICS_WORK)/spares_used tests/metrics/metrics.tcl tests/power/layout.tcl $(METRICS_SDC)
	mkdir -p $(@D)
	$(POWER_LAYOUT) METRICS_CORNER=$* METRICS_REPORT=$@ $(METRICS_TIMER) tests/metrics/metrics.tcl > $(@D)/$*.log 2>&1 \
	    || { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }

# Every figure must be there and none may fail
metrics: $(foreach corner,$(METRICS_CORNERS),$(METRICS_WORK)/$(corner).txt)
	cat $^ | tee $(METRICS_DIR)/summary.txt
	for figure in gated_flops gated_flops_with_spares slvt_cells cell_count utilization $(if $(METRICS_SPARES_USED),spares_used); do \
	    grep -q " $$figure " $(METRICS_DIR)/summary.txt || { echo "No $$figure in $(METRICS_DIR)/summary.txt"; exit 1; }; \
	done
	! grep -q '^FAIL' $(METRICS_DIR)/summary.txt

metrics-broken: $(POWER_WORK)/layout.def tests/metrics/metrics.tcl tests/power/layout.tcl
	mkdir -p $(METRICS_DIR)/broken
	sed -E -e 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /g' -e 's/ \( [^ ]+ GCLK \)//g' $< > $(METRICS_DIR)/broken/layout.def
	LAYOUT_DEF=$(METRICS_DIR)/broken/layout.def METRICS_CORNER=TT METRICS_REPORT=$(METRICS_DIR)/broken/TT.txt \
	    $(METRICS_TIMER) tests/metrics/metrics.tcl > $(METRICS_DIR)/broken/TT.log 2>&1
	cat $(METRICS_DIR)/broken/TT.txt
	grep -q '^FAIL gated_flops' $(METRICS_DIR)/broken/TT.txt && grep -q '^FAIL slvt_cells' $(METRICS_DIR)/broken/TT.txt
	@echo "metrics-broken: both shares failed on the copy"
	sed -e 's/ u_correction\./ spare_u_correction./g' -e 's/ u_pixel_path\./ spare_u_pixel_path./g' $< \
	    > $(METRICS_DIR)/broken/spares.def
	LAYOUT_DEF=$(METRICS_DIR)/broken/spares.def LAYOUT_SPEF= METRICS_CORNER=TT METRICS_REPORT=$(METRICS_DIR)/broken/spares.txt \
	    $(METRICS_TIMER) tests/metrics/metrics.tcl > $(METRICS_DIR)/broken/spares.log 2>&1
	cat $(METRICS_DIR)/broken/spares.txt
	grep -q '^FAIL gated_flops ' $(METRICS_DIR)/broken/spares.txt
	awk '$$2 == "gated_flops_with_spares" && $$3 + 0 >= 90 { found = 1 } END { exit !found }' $(METRICS_DIR)/broken/spares.txt
	@echo "metrics-broken: the gated share without spares failed, the one with them passed"

# Each list in tests/metrics/spares_used_bad must fail the run with a report
# line that names the list and the reason that its first line gives
metrics-spares-bad: $(POWER_WORK)/layout.def tests/metrics/metrics.tcl tests/power/layout.tcl
	mkdir -p $(METRICS_DIR)/spares_bad
	status=0; \
	for list in tests/metrics/spares_used_bad/*.txt; do \
	    name=$$(basename $$list .txt); \
	    reason=$$(sed -n 's/^# Fails on: //p' $$list); \
	    if LAYOUT_DEF=$< LAYOUT_SPEF= METRICS_CORNER=TT METRICS_SPARES_USED=$$list \
	        METRICS_REPORT=$(METRICS_DIR)/spares_bad/$$name.txt $(METRICS_TIMER) tests/metrics/metrics.tcl \
	        > $(METRICS_DIR)/spares_bad/$$name.log 2>&1; then \
	        echo "$$name: the run passed"; status=1; \
	    elif grep -F "FAIL spares_used $$list:" $(METRICS_DIR)/spares_bad/$$name.txt | grep -qF "$$reason"; then \
	        echo "$$name: failed as it must, $$(grep -F "$$reason" $(METRICS_DIR)/spares_bad/$$name.txt | head -n 1)"; \
	    else \
	        echo "$$name: failed without \"$$reason\""; tail -n 5 $(METRICS_DIR)/spares_bad/$$name.log; status=1; \
	    fi; \
	done; \
	exit $$status
