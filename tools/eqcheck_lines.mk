# Equivalence of the 1.4 and 2.1 syntheses with their patched RTL, with the
# synthesis hints, as make eqcheck-grade1500 does for release 2.0
ECO4_EQCHECK_DIR    := $(EQCHECK_DIR)/eco4
GRADE21_EQCHECK_DIR := $(EQCHECK_DIR)/grade21

.PHONY: eqcheck-eco4 eqcheck-grade21

eqcheck-eco4: $(ECO4_SYNTH_NETLIST)
	$(call eqcheck_patched,$(ECO4_EQCHECK_DIR),build/eco4/src,$(ECO4_SYNTH_DIR))

eqcheck-grade21: $(GRADE21_SYNTH_NETLIST)
	$(call eqcheck_patched,$(GRADE21_EQCHECK_DIR),build/grade21/src,$(GRADE21_SYNTH_DIR))
