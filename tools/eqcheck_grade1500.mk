# Equivalence of the 1.5 GHz grade's synthesis with its patched RTL, with the
# synthesis hints, as make eqcheck-eco3 does for release 1.3
GRADE1500_EQCHECK_DIR := $(EQCHECK_DIR)/grade1500

.PHONY: eqcheck-grade1500

eqcheck-grade1500: $(GRADE1500_SYNTH_NETLIST)
	$(call eqcheck_patched,$(GRADE1500_EQCHECK_DIR),build/grade1500/src,$(GRADE1500_SYNTH_DIR))
