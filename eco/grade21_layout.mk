# Release 2.1 layout: the grade's own floorplan and flow on the 2.1 netlist,
# with the grade's constraints and the register reset's way to the responses
#
#   make grade21-place, grade21-base, grade21, grade21-image, grade21-power
#   (eco/line_layout.mk)

GRADE21_NETLIST     ?= build/grade21/synth/dibber_udc.v
GRADE21_CONSTRAINTS := build/grade21/constraints
GRADE21_SDC         := $(GRADE21_CONSTRAINTS)/func.sdc
GRADE21_CONFIG      := flow/grade1500/config.mk
# The layout repeats exactly only at the thread count it was made with
GRADE21_THREADS      := 6
GRADE21_FLOW        := FLOW_WORK=build/grade21/flow FLOW_NETLIST=$(GRADE21_NETLIST) FLOW_SDC=$(GRADE21_SDC) \
	FLOW_CONSTRAINTS_DIR=$(GRADE21_CONSTRAINTS) FLOW_CONFIG=$(GRADE21_CONFIG) \
	FLOW_GRADE_FLOORPLAN=flow/grade1500/pins.tcl FLOW_GRADE_SCRIPTS=flow/grade1500/blockages.tcl \
	FLOW_IMAGE=runs/layout_place_grade21.png FLOW_THREADS=$(GRADE21_THREADS)
GRADE21_TIES        := $(ECO2_REVISION_TIES)
GRADE21_POWER       := POWER_SRC=build/grade21/src POWER_TOOL=laypnr POWER_PERIOD_PS=666 POWER_SDC=$(GRADE21_SDC)

$(GRADE21_SDC): flow/constraints/func_1500.sdc flow/constraints/reset_responses_1500.sdc
	mkdir -p $(@D)
	cat $^ > $@
	cp flow/constraints/shift.sdc $(@D)/shift.sdc

$(eval $(call line_layout,GRADE21,grade21))
