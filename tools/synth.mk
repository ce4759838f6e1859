# Synthesis

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dibber_udc.v
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))

.PHONY: synth synth-lanes

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl flow/constraints/func.sdc $(SYNTH_RTL)
	rm -rf $(SYNTH_DIR)/hints $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp gatesyn tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/reports/summary.txt
	cat $(SYNTH_DIR)/reports/summary.txt

# Trial build at another lane count, for sizing only: make synth-lanes LANES=4
synth-lanes:
	test -n "$(LANES)"
	rm -rf $(SYNTH_DIR)/lanes$(LANES)
	mkdir -p $(SYNTH_DIR)/lanes$(LANES)
	TMPDIR=/tmp gatesyn tools/synth.tcl $(SYNTH_DIR)/lanes$(LANES) $(LANES) \
	    > $(SYNTH_DIR)/lanes$(LANES)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/lanes$(LANES)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/lanes$(LANES)/synth.log >> $(SYNTH_DIR)/lanes$(LANES)/reports/summary.txt
	cat $(SYNTH_DIR)/lanes$(LANES)/reports/summary.txt

# The patched copy of an ECO, with the same script and constraints
ECO1_SYNTH_DIR     := build/eco1/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/dibber_udc.v

.PHONY: eco1-synth

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_NETLIST): tools/synth.tcl flow/constraints/func.sdc build/eco1/src/patched.stamp
	rm -rf $(ECO1_SYNTH_DIR)/hints $(ECO1_SYNTH_DIR)/reports
	mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_RTL_DIR=build/eco1/src/rtl TMPDIR=/tmp gatesyn tools/synth.tcl $(ECO1_SYNTH_DIR) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(ECO1_SYNTH_DIR)/synth.log >> $(ECO1_SYNTH_DIR)/reports/summary.txt
	cat $(ECO1_SYNTH_DIR)/reports/summary.txt

# Release 1.2's patched copy. Its revision ties keep their nets, each read
# only by its own bit of the read data register, which the synthesis is
# checked for.
ECO2_SYNTH_DIR       := build/eco2/synth
ECO2_SYNTH_NETLIST   := $(ECO2_SYNTH_DIR)/dibber_udc.v
ECO2_SYNTH_KEEP_NETS := u_regs.u_revision_bit_*.value

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_NETLIST): tools/synth.tcl flow/constraints/func.sdc build/eco2/src/patched.stamp tests/revision/revision_trace.py
	rm -rf $(ECO2_SYNTH_DIR)/hints $(ECO2_SYNTH_DIR)/reports
	mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_RTL_DIR=build/eco2/src/rtl SYNTH_KEEP_NETS='$(ECO2_SYNTH_KEEP_NETS)' TMPDIR=/tmp \
	    gatesyn tools/synth.tcl $(ECO2_SYNTH_DIR) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(ECO2_SYNTH_DIR)/synth.log >> $(ECO2_SYNTH_DIR)/reports/summary.txt
	cat $(ECO2_SYNTH_DIR)/reports/summary.txt
	python3 tests/revision/revision_trace.py --platform $(FLOW_HOME)/platforms/asap7 $@ > $(ECO2_SYNTH_DIR)/reports/revision_trace.txt \
	    || { cat $(ECO2_SYNTH_DIR)/reports/revision_trace.txt; rm -f $@; exit 1; }
	tail -n 8 $(ECO2_SYNTH_DIR)/reports/revision_trace.txt

# Release 1.3's patched copy, with the revision ties kept as in 1.2. Its
# synthesis is the reference for the metal-only edit, which is mapped onto
# spare cells by hand and proved equal to it, so it is never placed.
ECO3_SYNTH_DIR       := build/eco3/synth
ECO3_SYNTH_NETLIST   := $(ECO3_SYNTH_DIR)/dibber_udc.v

.PHONY: eco3-synth

eco3-synth: $(ECO3_SYNTH_NETLIST)

$(ECO3_SYNTH_NETLIST): tools/synth.tcl flow/constraints/func.sdc build/eco3/src/patched.stamp tests/revision/revision_trace.py
	rm -rf $(ECO3_SYNTH_DIR)/hints $(ECO3_SYNTH_DIR)/reports
	mkdir -p $(ECO3_SYNTH_DIR)
	SYNTH_RTL_DIR=build/eco3/src/rtl SYNTH_KEEP_NETS='$(ECO2_SYNTH_KEEP_NETS)' TMPDIR=/tmp \
	    gatesyn tools/synth.tcl $(ECO3_SYNTH_DIR) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO3_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(ECO3_SYNTH_DIR)/synth.log >> $(ECO3_SYNTH_DIR)/reports/summary.txt
	cat $(ECO3_SYNTH_DIR)/reports/summary.txt
	python3 tests/revision/revision_trace.py --platform $(FLOW_HOME)/platforms/asap7 --revision 3 $@ \
	    > $(ECO3_SYNTH_DIR)/reports/revision_trace.txt \
	    || { cat $(ECO3_SYNTH_DIR)/reports/revision_trace.txt; rm -f $@; exit 1; }
	tail -n 8 $(ECO3_SYNTH_DIR)/reports/revision_trace.txt

# The 1.5 GHz grade's copy against its own functional SDC, with the revision
# ties kept as in 1.2; it reads REVISION 0 under its grade field
GRADE1500_SYNTH_DIR     := build/grade1500/synth
GRADE1500_SYNTH_NETLIST := $(GRADE1500_SYNTH_DIR)/dibber_udc.v

.PHONY: grade1500-synth

grade1500-synth: $(GRADE1500_SYNTH_NETLIST)

$(GRADE1500_SYNTH_NETLIST): tools/synth.tcl flow/constraints/func_1500.sdc build/grade1500/src/rtl.sha256 tests/revision/revision_trace.py
	rm -rf $(GRADE1500_SYNTH_DIR)/hints $(GRADE1500_SYNTH_DIR)/reports
	mkdir -p $(GRADE1500_SYNTH_DIR)
	SYNTH_RTL_DIR=build/grade1500/src/rtl SYNTH_SDC=flow/constraints/func_1500.sdc SYNTH_KEEP_NETS='$(ECO2_SYNTH_KEEP_NETS)' \
	    TMPDIR=/tmp gatesyn tools/synth.tcl $(GRADE1500_SYNTH_DIR) > $(GRADE1500_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(GRADE1500_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(GRADE1500_SYNTH_DIR)/synth.log >> $(GRADE1500_SYNTH_DIR)/reports/summary.txt
	cat $(GRADE1500_SYNTH_DIR)/reports/summary.txt
	python3 tests/revision/revision_trace.py --platform $(FLOW_HOME)/platforms/asap7 --revision 0 $@ \
	    > $(GRADE1500_SYNTH_DIR)/reports/revision_trace.txt \
	    || { cat $(GRADE1500_SYNTH_DIR)/reports/revision_trace.txt; rm -f $@; exit 1; }
	tail -n 8 $(GRADE1500_SYNTH_DIR)/reports/revision_trace.txt

# The two-lane derivative's copy against the block's functional SDC. Its GRADE
# ties keep their nets as the REVISION ties do, and it reads REVISION 0.
LANES2_SYNTH_DIR     := build/lanes2/synth
LANES2_SYNTH_NETLIST := $(LANES2_SYNTH_DIR)/dibber_udc.v
LANES2_SYNTH_KEEP_NETS := $(ECO2_SYNTH_KEEP_NETS) u_regs.u_grade_bit_*.value

.PHONY: lanes2-synth

lanes2-synth: $(LANES2_SYNTH_NETLIST)

$(LANES2_SYNTH_NETLIST): tools/synth.tcl flow/constraints/func.sdc build/lanes2/src/rtl.sha256 tests/revision/revision_trace.py
	rm -rf $(LANES2_SYNTH_DIR)/hints $(LANES2_SYNTH_DIR)/reports
	mkdir -p $(LANES2_SYNTH_DIR)
	SYNTH_RTL_DIR=build/lanes2/src/rtl SYNTH_KEEP_NETS='$(LANES2_SYNTH_KEEP_NETS)' TMPDIR=/tmp \
	    gatesyn tools/synth.tcl $(LANES2_SYNTH_DIR) > $(LANES2_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(LANES2_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(LANES2_SYNTH_DIR)/synth.log >> $(LANES2_SYNTH_DIR)/reports/summary.txt
	cat $(LANES2_SYNTH_DIR)/reports/summary.txt
	python3 tests/revision/revision_trace.py --platform $(FLOW_HOME)/platforms/asap7 --revision 0 --grade 2 $@ \
	    > $(LANES2_SYNTH_DIR)/reports/revision_trace.txt \
	    || { cat $(LANES2_SYNTH_DIR)/reports/revision_trace.txt; rm -f $@; exit 1; }
	tail -n 8 $(LANES2_SYNTH_DIR)/reports/revision_trace.txt

# A line's new base-layer release: its copy against the line's functional
# SDC, with the ID ties kept as in 1.2 and traced for the values they read
# $(1) folder, $(2) copy, $(3) SDC, $(4) trace options
define synth_line
	rm -rf $(1)/hints $(1)/reports
	mkdir -p $(1)
	SYNTH_RTL_DIR=$(2)/rtl SYNTH_SDC=$(3) SYNTH_KEEP_NETS='$(ECO2_SYNTH_KEEP_NETS)' \
	    TMPDIR=/tmp gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1 \
	    || { tail -n 30 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(1)/synth.log >> $(1)/reports/summary.txt
	cat $(1)/reports/summary.txt
	python3 tests/revision/revision_trace.py --platform $(FLOW_HOME)/platforms/asap7 $(4) $(1)/dibber_udc.v \
	    > $(1)/reports/revision_trace.txt \
	    || { cat $(1)/reports/revision_trace.txt; rm -f $(1)/dibber_udc.v; exit 1; }
	tail -n 8 $(1)/reports/revision_trace.txt
endef

# A line's new layout release: its copy's RTL on the line's constraints with
# the REVISION that the trace must find
# $(1) make prefix, $(2) target and folder name, $(3) REVISION
define line_synth
$(1)_SYNTH_DIR     := build/$(2)/synth
$(1)_SYNTH_NETLIST := $$($(1)_SYNTH_DIR)/dibber_udc.v

.PHONY: $(2)-synth

$(2)-synth: $$($(1)_SYNTH_NETLIST)

$$($(1)_SYNTH_NETLIST): tools/synth.tcl build/$(2)/constraints/func.sdc build/$(2)/src/rtl.sha256 \
	    tests/revision/revision_trace.py
	$$(call synth_line,$$($(1)_SYNTH_DIR),build/$(2)/src,build/$(2)/constraints/func.sdc,--revision $(3))
endef

# Release 1.5, REVISION 5 on the 1.x constraints, and release 2.2, REVISION 2
# of the grade on its constraints
$(eval $(call line_synth,ECO5,eco5,5))
$(eval $(call line_synth,GRADE22,grade22,2))
