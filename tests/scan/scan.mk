# Scan shift of the layout's netlist (stage settings in tests/power/power.mk)
#   make scan-sim           the 16 chains of the stage's netlist
#   make scan-sim-open      the same on a copy whose clock gates with a
#                           tied-low test enable take scan_mode
#   make scan-sim-broken    the same on a copy with two scan inputs swapped,
#                           which must end in SCAN FAIL
# SCAN_NETLIST puts another netlist in place of the stage's.

SCAN_DIR     := build/scan
SCAN_WORK     = $(SCAN_DIR)/$(LAYOUT_STAGE)
SCAN_REPORT  ?= build/flow/reports/asap7/dibber_udc/base/scan_chains.txt
SCAN_NETLIST ?= $(POWER_NETLIST)
SCAN_MODELS  := $(wildcard sim/*.v sim/*.sv) $(POWER_MODELS)
SCAN_INPUTS   = $(SCAN_NETLIST) $(POWER_MODELS) $(SCAN_REPORT) tests/scan/scan_tb.sv tests/scan/scan_chains.py

.PHONY: scan-sim scan-sim-open scan-sim-broken

# Shift run of netlist $(1) with log $(2). Lengths come from the stitch
# report and polarities from the netlist.
scan_run = mkdir -p $(SCAN_WORK) && \
	python3 tests/scan/scan_chains.py chains $(1) $(SCAN_REPORT) > $(2:.log=.chains.f) 2> $(2:.log=.trace) && \
	{ $(call NETLIST_SIM,$(SCAN_WORK)/cache) $(SCAN_MODELS) $(1) tests/scan/scan_tb.sv --top scan_tb \
	      -f $(2:.log=.chains.f) > $(2) 2>&1; \
	  status=$$?; grep '^chain' $(2); tail -n 1 $(2); \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "SCAN PASS" ]; }

scan-sim: $(SCAN_INPUTS)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_WORK)/shift.log)

scan-sim-open: $(SCAN_INPUTS)
	mkdir -p $(SCAN_WORK)
	python3 tests/scan/scan_chains.py open $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/open.v
	$(call scan_run,$(SCAN_WORK)/open.v,$(SCAN_WORK)/open.log)

scan-sim-broken: $(SCAN_INPUTS)
	mkdir -p $(SCAN_WORK)
	python3 tests/scan/scan_chains.py break $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/broken.v
	$(call scan_run,$(SCAN_WORK)/broken.v,$(SCAN_WORK)/broken.log) || true
	[ "$$(tail -n 1 $(SCAN_WORK)/broken.log)" = "SCAN FAIL" ]
	@echo "scan-sim-broken: the swapped scan inputs were caught"
