# Scan shift of the layout's netlist (stage settings in tests/power/power.mk)
#   make scan-sim                 every chain of the stage's netlist, and the
#                                 SRAM macros' enables held low through the shift
#   make scan-sim-open            the same on a copy whose clock gates with a
#                                 tied-low test enable take scan_mode
#   make scan-sim-broken          a copy with two scan inputs swapped, which
#                                 must end in SCAN FAIL
#   make scan-sim-enable-broken   a copy with one macro enable on a shifting
#                                 flop, and a probe list short of one macro,
#                                 which must both end in SCAN FAIL
#   make scan-enable              every scan flop's SE on scan_en in the
#                                 stage's netlist, and a copy with one SE on
#                                 a scan input, which must fail
# SCAN_NETLIST puts another netlist in place of the stage's. Another layout,
# such as an ECO's, takes its results folder, stitch report and a folder of
# its own:
#   make scan-sim LAYOUT_STAGE=final LAYOUT_RESULTS=DIR SCAN_REPORT=FILE SCAN_DIR=OUT

SCAN_DIR      ?= build/dft/scan
SCAN_WORK      = $(SCAN_DIR)/$(LAYOUT_STAGE)
SCAN_REPORT   ?= build/flow/reports/asap7/dibber_udc/base/scan_chains.txt
SCAN_NETLIST  ?= $(SCAN_WORK)/dibber_udc.v
SCAN_CELLS    := $(SCAN_DIR)/cells.v
SCAN_MODELS   := $(wildcard sim/*.v sim/*.sv) $(SCAN_CELLS)
SCAN_INPUTS    = $(SCAN_NETLIST) $(SCAN_CELLS) $(SCAN_REPORT) tests/scan/scan_tb.sv tests/scan/scan_chains.py
SCAN_CHAINS    = python3 tests/scan/scan_chains.py

.PHONY: scan-sim scan-sim-open scan-sim-broken scan-sim-enable-broken scan-layout scan-enable

# The netlist is written again whenever the stage's DEF or its path changes,
# by their record in layout.source, not by date: a run pointed at another
# layout would otherwise keep the netlist of the first.
$(SCAN_WORK)/layout.source: scan-layout
	@mkdir -p $(@D)
	@echo "$(LAYOUT_DEF), DEF sha256 $$(sha256sum < $(LAYOUT_DEF) | cut -c1-64)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

scan-layout:

# Netlist of a copy of the stage's DEF, so that the run sees one layout while
# the flow goes on writing its own
$(SCAN_WORK)/dibber_udc.v: $(SCAN_WORK)/layout.source tests/power/write_netlist.tcl tests/power/layout.tcl
	cp $(LAYOUT_DEF) $(@D)/layout.def
	LAYOUT_DEF=$(@D)/layout.def NETLIST=$@ $(NETLIST_WRITER) tests/power/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; rm -f $@; exit 1; }
	rm $(@D)/layout.def

$(SCAN_CELLS): tests/power/cell_models.py sim/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(@D)
	python3 $< $(ASAP7_PLATFORM)/verilog/stdcell $@ sim/ICGx1_ASAP7_75t_R.sv

# Shift run of netlist $(1) with log $(2), in script mode $(3). Lengths come
# from the stitch report, polarities from the netlist, and the macros and
# their enable pins from the netlist's cell names and the macros' LEF.
scan_run = mkdir -p $(SCAN_WORK) && \
	{ $(SCAN_CHAINS) $(3) $(1) $(SCAN_REPORT) $(2:.log=.enables.sv) --platform $(ASAP7_PLATFORM) \
	      > $(2:.log=.chains.f) 2> $(2:.log=.trace) || { cat $(2:.log=.trace); exit 1; }; } && \
	{ $(call NETLIST_SIM,$(SCAN_WORK)/cache) $(SCAN_MODELS) $(1) $(2:.log=.enables.sv) tests/scan/scan_tb.sv \
	      --top scan_tb -f $(2:.log=.chains.f) > $(2) 2>&1; \
	  status=$$?; grep '^chain\|^sram\|^ERROR' $(2) | head -n 24; tail -n 1 $(2); \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "SCAN PASS" ]; }

scan-sim: $(SCAN_INPUTS)
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_WORK)/shift.log,chains)

scan-sim-open: $(SCAN_INPUTS)
	mkdir -p $(SCAN_WORK)
	$(SCAN_CHAINS) open $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/open.v
	$(call scan_run,$(SCAN_WORK)/open.v,$(SCAN_WORK)/open.log,chains)

scan-sim-broken: $(SCAN_INPUTS)
	mkdir -p $(SCAN_WORK)
	$(SCAN_CHAINS) break $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/broken.v
	$(call scan_run,$(SCAN_WORK)/broken.v,$(SCAN_WORK)/broken.log,chains) || true
	[ "$$(tail -n 1 $(SCAN_WORK)/broken.log)" = "SCAN FAIL" ]
	@echo "scan-sim-broken: the swapped scan inputs were caught"

# Both runs must fail on the enables alone, with every chain right
scan-sim-enable-broken: $(SCAN_INPUTS)
	mkdir -p $(SCAN_WORK)
	$(SCAN_CHAINS) tie $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_WORK)/tied.v --platform $(ASAP7_PLATFORM)
	$(call scan_run,$(SCAN_WORK)/tied.v,$(SCAN_WORK)/tied.log,chains) || true
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_WORK)/short.log,short) || true
	for run in tied short; do \
	    [ "$$(tail -n 1 $(SCAN_WORK)/$$run.log)" = "SCAN FAIL" ] || exit 1; \
	    ! grep -q '^chain.*, [1-9][0-9]* wrong' $(SCAN_WORK)/$$run.log || exit 1; \
	done
	grep -q '^sram enables: .*, [1-9][0-9]* not low ([1-9][0-9]* at 1)$$' $(SCAN_WORK)/tied.log
	grep '^sram enables' $(SCAN_WORK)/short.log | awk '{ exit !($$3 != $$7) }'
	@echo "scan-sim-enable-broken: the tied enable and the missing macro were caught"

# Scan enables: the functional equivalence holds the scan inputs, so no scan
# flop may select SI in function. The bad copy moves one SE onto a scan input.
scan-enable: $(SCAN_NETLIST)
	python3 tests/scan/enable_roots.py $<
	mkdir -p $(SCAN_WORK)/enable_bad
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); m=re.search(r'SDFH\w+ [^;]*?\.SE\(([^)]*)\)', t, re.S); \
	    open(sys.argv[2], 'w').write(t[:m.start(1)] + 'scan_in[0]' + t[m.end(1):])" $< $(SCAN_WORK)/enable_bad/dibber_udc.v
	! python3 tests/scan/enable_roots.py $(SCAN_WORK)/enable_bad/dibber_udc.v
	@echo "scan-enable: the copy with one SE on scan_in[0] failed as it must"
