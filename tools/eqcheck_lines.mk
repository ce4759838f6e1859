# Equivalence of the 1.5 and 2.2 syntheses with their patched RTL, with the
# synthesis hints, as make eqcheck-grade1500 does for release 2.0
ECO5_EQCHECK_DIR    := $(EQCHECK_DIR)/eco5
GRADE22_EQCHECK_DIR := $(EQCHECK_DIR)/grade22

.PHONY: eqcheck-eco5 eqcheck-grade22

eqcheck-eco5: $(ECO5_SYNTH_NETLIST)
	$(call eqcheck_patched,$(ECO5_EQCHECK_DIR),build/eco5/src,$(ECO5_SYNTH_DIR))

eqcheck-grade22: $(GRADE22_SYNTH_NETLIST)
	$(call eqcheck_patched,$(GRADE22_EQCHECK_DIR),build/grade22/src,$(GRADE22_SYNTH_DIR))
