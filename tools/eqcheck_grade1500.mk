# Equivalence of the 1.5 GHz grade's synthesis with its patched RTL, with the
# synthesis hints, as make eqcheck-eco3 does for release 1.3
GRADE1500_EQCHECK_DIR := $(EQCHECK_DIR)/grade1500

.PHONY: eqcheck-grade1500

eqcheck-grade1500: $(GRADE1500_SYNTH_NETLIST)
	test -n "$(FLOW_HOME)"
	rm -rf $(GRADE1500_EQCHECK_DIR)
	mkdir -p $(GRADE1500_EQCHECK_DIR)/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(GRADE1500_EQCHECK_DIR)/in/ref.findings -o $(GRADE1500_EQCHECK_DIR)/in/ref.v \
	    $$(ls build/grade1500/src/rtl/*.sv | sort) \
	    > $(GRADE1500_EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(GRADE1500_EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(GRADE1500_SYNTH_DIR)/hints $(GRADE1500_EQCHECK_DIR)/in/hints
	cp $(GRADE1500_SYNTH_NETLIST) $(GRADE1500_EQCHECK_DIR)/in/dibber_udc.v
	$(call eqcheck_run,$(GRADE1500_EQCHECK_DIR),tools/eqcheck/synth.yaml)
