# Equivalence of the netlists with the RTL

EQCHECK_DIR := build/eqcheck
EQCHECK_BUDGET ?= 3600
EQCHECK_THREADS ?= 4

# Same slow-corner views as synthesis, macros last
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(ASAP7_NLDM)/$(macro).lib)
EQCHECK_LIB_LIST = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQCHECK_LIBS),'$(lib)'))
comma := ,

.PHONY: eqcheck eqcheck-synth

eqcheck: eqcheck-synth

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
eqcheck-synth: $(SYNTH_NETLIST)
	test -n "$(FLOW_HOME)"
	rm -rf $(EQCHECK_DIR)/synth
	mkdir -p $(EQCHECK_DIR)/synth/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(EQCHECK_DIR)/synth/in/ref.findings -o $(EQCHECK_DIR)/synth/in/ref.v $(SYNTH_RTL) \
	    > $(EQCHECK_DIR)/synth/ref.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/synth/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth/in/dibber_udc.v
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/synth/in/hints
	sed -e "s|@LIBERTY@|$(EQCHECK_LIB_LIST)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQCHECK_DIR)/synth/in/ref.findings && echo dont_care || echo free)|" \
	    tools/eqcheck/synth.yaml > $(EQCHECK_DIR)/synth/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/synth) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 15 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: not proved"; exit 1; fi
