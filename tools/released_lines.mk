# Releases 1.4 and 2.1: the synthesis, equivalence and hand-off targets of
# their layouts, which eco/released_lines.mk includes. Neither the Makefile
# nor CI includes them, since releases 1.5 and 2.2 are new layouts of their
# lines. They run at commit ed046fe.

# Release 1.4, REVISION 4 on the 1.x constraints
ECO4_SYNTH_DIR     := build/eco4/synth
ECO4_SYNTH_NETLIST := $(ECO4_SYNTH_DIR)/dibber_udc.v

.PHONY: eco4-synth

eco4-synth: $(ECO4_SYNTH_NETLIST)

$(ECO4_SYNTH_NETLIST): tools/synth.tcl build/eco4/constraints/func.sdc build/eco4/src/rtl.sha256 tests/revision/revision_trace.py
	$(call synth_line,$(ECO4_SYNTH_DIR),build/eco4/src,build/eco4/constraints/func.sdc,--revision 4)

# Release 2.1, REVISION 1 of the grade on its constraints
GRADE21_SYNTH_DIR     := build/grade21/synth
GRADE21_SYNTH_NETLIST := $(GRADE21_SYNTH_DIR)/dibber_udc.v

.PHONY: grade21-synth

grade21-synth: $(GRADE21_SYNTH_NETLIST)

$(GRADE21_SYNTH_NETLIST): tools/synth.tcl build/grade21/constraints/func.sdc build/grade21/src/rtl.sha256 tests/revision/revision_trace.py
	$(call synth_line,$(GRADE21_SYNTH_DIR),build/grade21/src,build/grade21/constraints/func.sdc,--revision 1)

# Equivalence of the 1.4 and 2.1 syntheses with their patched RTL, with the
# synthesis hints, as make eqcheck-grade1500 does for release 2.0
ECO4_EQCHECK_DIR    := $(EQCHECK_DIR)/eco4
GRADE21_EQCHECK_DIR := $(EQCHECK_DIR)/grade21

.PHONY: eqcheck-eco4 eqcheck-grade21

eqcheck-eco4: $(ECO4_SYNTH_NETLIST)
	$(call eqcheck_patched,$(ECO4_EQCHECK_DIR),build/eco4/src,$(ECO4_SYNTH_DIR))

eqcheck-grade21: $(GRADE21_SYNTH_NETLIST)
	$(call eqcheck_patched,$(GRADE21_EQCHECK_DIR),build/grade21/src,$(GRADE21_SYNTH_DIR))

.PHONY: handoff-eco4 handoff-grade21

handoff-eco4:
	$(call handoff_line,1.4,$(ECO4_FINAL),build/eco4/power,$(ECO4_CONSTRAINTS),handoff-eco4)

handoff-grade21:
	$(call handoff_line,2.1,$(GRADE21_FINAL),build/grade21/power,$(GRADE21_CONSTRAINTS),handoff-grade21)
