# Release 2.2 layout: the grade's own floorplan and flow on the 2.2 netlist,
# with the grade's constraints and the register reset's way to the responses
#
#   make grade22-place, grade22-base, grade22, grade22-image, grade22-power
#   (eco/line_layout.mk)

GRADE22_NETLIST     ?= build/grade22/synth/dibber_udc.v
GRADE22_CONSTRAINTS := build/grade22/constraints
GRADE22_SDC         := $(GRADE22_CONSTRAINTS)/func.sdc
GRADE22_CONFIG      := flow/grade1500/config.mk
# Repair took clock inverters (CKINVDCx20) for data, one of them on scan
# chain 15, where the spares stage's walk of the chains stops, so the repairs
# bar them as in 1.4, and the clock tree stage's repair holds the input
# ports' buffers
GRADE22_BARS        := FLOW_EXTRA_DONT_USE='CKINVDC*' FLOW_PLACE_DONT_USE='CKINVDC*' FLOW_KEEP_PORT_BUFFERS=1
# The layout repeats exactly only at the thread count it was made with
GRADE22_THREADS     := 6
GRADE22_FLOW        := FLOW_WORK=build/grade22/flow FLOW_NETLIST=$(GRADE22_NETLIST) FLOW_SDC=$(GRADE22_SDC) \
	FLOW_CONSTRAINTS_DIR=$(GRADE22_CONSTRAINTS) FLOW_CONFIG=$(GRADE22_CONFIG) \
	FLOW_GRADE_FLOORPLAN=flow/grade1500/pins.tcl FLOW_GRADE_SCRIPTS=flow/grade1500/blockages.tcl \
	FLOW_IMAGE=runs/layout_place_grade22.png $(GRADE22_BARS) FLOW_THREADS=$(GRADE22_THREADS)
GRADE22_TIES        := $(ECO2_REVISION_TIES)
GRADE22_POWER       := POWER_SRC=build/grade22/src POWER_TOOL=laypnr POWER_PERIOD_PS=666 POWER_SDC=$(GRADE22_SDC)

$(GRADE22_SDC): flow/constraints/func_1500.sdc flow/constraints/reset_responses_1500.sdc
	mkdir -p $(@D)
	cat $^ > $@
	cp flow/constraints/shift.sdc $(@D)/shift.sdc

$(eval $(call line_layout,GRADE22,grade22))
