# Equivalence of release 1.2's patched synthesis with its patched RTL, with
# the synthesis hints, as make eqcheck-eco1 does for release 1.1. The
# revision ties are library cells on both sides and compare by function.
ECO2_EQCHECK_DIR := $(EQCHECK_DIR)/eco2

.PHONY: eqcheck-eco2

eqcheck-eco2: $(ECO2_SYNTH_NETLIST)
	$(call eqcheck_patched,$(ECO2_EQCHECK_DIR),$(ECO2_SRC),$(ECO2_SYNTH_DIR))
