# Equivalence of release 1.3's patched synthesis with its patched RTL, with
# the synthesis hints, as make eqcheck-eco2 does for release 1.2. The
# revision ties are library cells on both sides and compare by function.
ECO3_EQCHECK_DIR := $(EQCHECK_DIR)/eco3

.PHONY: eqcheck-eco3

eqcheck-eco3: $(ECO3_SYNTH_NETLIST)
	test -n "$(FLOW_HOME)"
	rm -rf $(ECO3_EQCHECK_DIR)
	mkdir -p $(ECO3_EQCHECK_DIR)/in
	gatesyn ref --top dibber_udc $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    --findings $(ECO3_EQCHECK_DIR)/in/ref.findings -o $(ECO3_EQCHECK_DIR)/in/ref.v $$(ls $(ECO3_SRC)/rtl/*.sv | sort) \
	    > $(ECO3_EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(ECO3_EQCHECK_DIR)/ref.log; exit 1; }
	cp -r $(ECO3_SYNTH_DIR)/hints $(ECO3_EQCHECK_DIR)/in/hints
	cp $(ECO3_SYNTH_NETLIST) $(ECO3_EQCHECK_DIR)/in/dibber_udc.v
	$(call eqcheck_run,$(ECO3_EQCHECK_DIR),tools/eqcheck/synth.yaml)
