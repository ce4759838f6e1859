# Fan-out of the raw reset ports in the layout's and the synthesized netlist
#   make reset-fanout          both netlists
#   make reset-fanout-broken   a copy of the layout's netlist in which the first
#                              raw reset also drives another flop, which must fail
# Another design's netlists, such as an ECO's:
#   make reset-fanout RESET_NETLISTS="FINAL.v SYNTH.v" RESET_DESIGN=design.json RESET_DIR=OUT
# RESET_OUTPUTS names the output ports that a raw reset gates (PORT:OUTPUT),
# as rst_reg_n gates BVALID and RVALID from releases 1.4 and 2.1; make
# reset-outputs-bad checks that the same netlists fail without them.

RESET_DIR      ?= build/dft/resets
RESET_DESIGN   ?= design.json
RESET_NETLISTS ?= build/flow/results/asap7/dibber_udc/base/6_final.v build/synth/dibber_udc.v
RESET_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
RESET_LIBERTY   = $(wildcard $(foreach flavour,RVT LVT SLVT,$(RESET_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_*)) \
                  $(wildcard $(RESET_PLATFORM)/lib/NLDM/fake*.lib)
RESET_TOP      := $(shell python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" $(RESET_DESIGN))
RESET_PORTS    := $(shell python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
                      print(' '.join(reset['port'] for reset in [design['reset']] + design.get('more_resets', [])))" \
                      $(RESET_DESIGN))
RESET_FANOUT    = python3 tests/resets/reset_fanout.py
RESET_OUTPUTS  ?=

.PHONY: reset-fanout reset-fanout-broken reset-outputs-bad

# Run on netlist $(1) with log $(2). The netlists are read where their own
# runs leave them and are never prerequisites, so that no check starts a
# synthesis or layout run.
reset_run = mkdir -p $(RESET_DIR) && \
	{ [ -f $(1) ] || { echo "RESET FANOUT FAIL: no netlist $(1)" | tee $(2); false; }; } && \
	{ $(RESET_FANOUT) check $(1) --top $(RESET_TOP) --ports $(RESET_PORTS) --liberty $(RESET_LIBERTY) \
	      $(if $(strip $(RESET_OUTPUTS)),--outputs $(RESET_OUTPUTS)) > $(2) 2>&1; \
	  status=$$?; cat $(2); [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "RESET FANOUT PASS" ]; }

reset-fanout: tests/resets/reset_fanout.py
	test -n "$(RESET_TOP)" && test -n "$(RESET_PORTS)"
	status=0; \
	for netlist in $(RESET_NETLISTS); do \
	    $(call reset_run,$$netlist,$(RESET_DIR)/$$(basename $$netlist .v).log) || status=1; \
	done; \
	exit $$status

reset-outputs-bad: tests/resets/reset_fanout.py
	mkdir -p $(RESET_DIR)/bad
	for netlist in $(RESET_NETLISTS); do \
	    if $(RESET_FANOUT) check $$netlist --top $(RESET_TOP) --ports $(RESET_PORTS) --liberty $(RESET_LIBERTY) \
	        > $(RESET_DIR)/bad/$$(basename $$netlist .v).log 2>&1; then \
	        echo "$$netlist passes with no gated output allowed"; exit 1; \
	    fi; \
	    grep -m2 'not allowed' $(RESET_DIR)/bad/$$(basename $$netlist .v).log; \
	done

reset-fanout-broken: tests/resets/reset_fanout.py
	mkdir -p $(RESET_DIR)
	$(RESET_FANOUT) feed $(firstword $(RESET_NETLISTS)) $(RESET_DIR)/fed.v --top $(RESET_TOP) --port $(firstword $(RESET_PORTS)) --liberty $(RESET_LIBERTY)
	$(call reset_run,$(RESET_DIR)/fed.v,$(RESET_DIR)/fed.log) || true
	[ "$$(tail -n 1 $(RESET_DIR)/fed.log)" = "RESET FANOUT FAIL" ]
	grep -q 'not a synchronizer stage: not allowed' $(RESET_DIR)/fed.log
	@echo "reset-fanout-broken: the raw reset on another flop was caught"
