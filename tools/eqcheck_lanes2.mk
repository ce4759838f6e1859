# Equivalence of the two-lane derivative's synthesis with its patched RTL,
# with the synthesis hints, as make eqcheck-grade1500 does for release 2.0
LANES2_EQCHECK_DIR := $(EQCHECK_DIR)/lanes2

.PHONY: eqcheck-lanes2

eqcheck-lanes2: $(LANES2_SYNTH_NETLIST)
	test -n "$(FLOW_HOME)"
	rm -rf $(LANES2_EQCHECK_DIR)
	mkdir -p $(LANES2_EQCHECK_DIR)/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(LANES2_EQCHECK_DIR)/in/ref.findings -o $(LANES2_EQCHECK_DIR)/in/ref.v \
	    $$(ls build/lanes2/src/rtl/*.sv | sort) \
	    > $(LANES2_EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(LANES2_EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(LANES2_SYNTH_DIR)/hints $(LANES2_EQCHECK_DIR)/in/hints
	cp $(LANES2_SYNTH_NETLIST) $(LANES2_EQCHECK_DIR)/in/dibber_udc.v
	$(call eqcheck_run,$(LANES2_EQCHECK_DIR),tools/eqcheck/synth.yaml)
