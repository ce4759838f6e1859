# Equivalence of release 1.2's patched synthesis with its patched RTL, with
# the synthesis hints, as make eqcheck-eco1 does for release 1.1. The
# revision ties are library cells on both sides and compare by function.
ECO2_EQCHECK_DIR := $(EQCHECK_DIR)/eco2

.PHONY: eqcheck-eco2

eqcheck-eco2: $(ECO2_SYNTH_NETLIST)
	test -n "$(FLOW_HOME)"
	rm -rf $(ECO2_EQCHECK_DIR)
	mkdir -p $(ECO2_EQCHECK_DIR)/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(ECO2_EQCHECK_DIR)/in/ref.findings -o $(ECO2_EQCHECK_DIR)/in/ref.v $$(ls $(ECO2_SRC)/rtl/*.sv | sort) \
	    > $(ECO2_EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO2_EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(ECO2_SYNTH_DIR)/hints $(ECO2_EQCHECK_DIR)/in/hints
	cp $(ECO2_SYNTH_NETLIST) $(ECO2_EQCHECK_DIR)/in/dibber_udc.v
	$(call eqcheck_run,$(ECO2_EQCHECK_DIR),tools/eqcheck/synth.yaml)
