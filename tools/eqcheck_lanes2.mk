# Equivalence of the two-lane derivative's synthesis with its patched RTL,
# with the synthesis hints, as make eqcheck-grade1500 does for release 2.0
LANES2_EQCHECK_DIR := $(EQCHECK_DIR)/lanes2

.PHONY: eqcheck-lanes2

eqcheck-lanes2: $(LANES2_SYNTH_NETLIST)
	$(call eqcheck_patched,$(LANES2_EQCHECK_DIR),build/lanes2/src,$(LANES2_SYNTH_DIR))
