# Equivalence of the netlists with the RTL

EQCHECK_DIR := build/eqcheck
EQCHECK_BUDGET ?= 3600
EQCHECK_THREADS ?= 4

# Same slow-corner views as synthesis, macros last
EQCHECK_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
    $(foreach macro,$(EQCHECK_MACROS),$(ASAP7_NLDM)/$(macro).lib)
EQCHECK_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))
comma := ,

.PHONY: eqcheck eqcheck-synth eqcheck-final

eqcheck: eqcheck-synth eqcheck-final

# Reference of the RTL: $(1) job folder, $(2) extra options
define eqcheck_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) $(2) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_RTL) \
	    > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
endef

# Job from template $(2) in folder $(1). The checker refuses a path through a
# link and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
define eqcheck_run
	sed -e "s|@LIBERTY@|$(EQCHECK_LIB_LIST)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/in/ref.findings && echo dont_care || echo free)|" \
	    $(2) > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 3 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
endef

# A patched copy's synthesis against that copy's RTL, with the synthesis
# hints: $(1) job folder, $(2) the copy, $(3) its synthesis folder
define eqcheck_patched
	test -n "$(FLOW_HOME)"
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $$(ls $(2)/rtl/*.sv | sort) \
	    > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	cp -r $(3)/hints $(1)/in/hints
	cp $(3)/dibber_udc.v $(1)/in/dibber_udc.v
	$(call eqcheck_run,$(1),tools/eqcheck/synth.yaml)
endef

# Synthesized netlist
eqcheck-synth: $(SYNTH_NETLIST)
	test -n "$(FLOW_HOME)"
	$(call eqcheck_reference,$(EQCHECK_DIR)/synth,)
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/dibber_udc.v
	$(call eqcheck_run,$(EQCHECK_DIR)/synth,tools/eqcheck/synth.yaml)

# Last netlist of the layout flow, written from its DEF. Scan is held off and
# the scan outputs, which the RTL ties low, are taken off both designs.
EQCHECK_DEF ?= build/flow/results/asap7/dibber_udc/base/6_final.def

eqcheck-final: $(SYNTH_NETLIST) tests/power/write_netlist.tcl tests/power/layout.tcl
	test -n "$(FLOW_HOME)"
	test -f $(EQCHECK_DEF)
	$(call eqcheck_reference,$(EQCHECK_DIR)/final,--remove-port scan_out)
	LAYOUT_DEF=$(EQCHECK_DEF) NETLIST=$(EQCHECK_DIR)/final/layout.v LAYOUT_MACROS='$(EQCHECK_MACROS)' \
	    ASAP7_PLATFORM=$(FLOW_HOME)/platforms/asap7 $(NETLIST_WRITER) tests/power/write_netlist.tcl \
	    > $(EQCHECK_DIR)/final/write_netlist.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/final/write_netlist.log; exit 1; }
	python3 tools/eqcheck/drop_output.py scan_out $(EQCHECK_DIR)/final/layout.v $(EQCHECK_DIR)/final/in/dibber_udc.v
	$(call eqcheck_run,$(EQCHECK_DIR)/final,tools/eqcheck/final.yaml)
