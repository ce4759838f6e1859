# Equivalence of release 1.3's patched synthesis with its patched RTL, with
# the synthesis hints, as make eqcheck-eco2 does for release 1.2. The
# revision ties are library cells on both sides and compare by function.
ECO3_EQCHECK_DIR := $(EQCHECK_DIR)/eco3

.PHONY: eqcheck-eco3

eqcheck-eco3: $(ECO3_SYNTH_NETLIST)
	$(call eqcheck_patched,$(ECO3_EQCHECK_DIR),$(ECO3_SRC),$(ECO3_SYNTH_DIR))
