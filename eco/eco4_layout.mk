# Release 1.4 layout: the grade's floorplan settings and flow on the 1.4
# netlist, with the 1.x constraints and the register reset's way to the responses
#
#   make eco4-place, eco4-base, eco4, eco4-image, eco4-power (eco/line_layout.mk)

ECO4_NETLIST     ?= build/eco4/synth/dibber_udc.v
ECO4_CONSTRAINTS := build/eco4/constraints
ECO4_SDC         := $(ECO4_CONSTRAINTS)/func.sdc
ECO4_CONFIG      := flow/eco4/config.mk
# Repair took a clock inverter (CKINVDCx14) for data on scan chain 12, where
# the spares stage's walk of the chains stops, so the repairs bar them, and
# the clock tree stage's repair holds the input ports' buffers
ECO4_BARS        := FLOW_EXTRA_DONT_USE='CKINVDC*' FLOW_PLACE_DONT_USE='CKINVDC*' FLOW_KEEP_PORT_BUFFERS=1
# The layout repeats exactly only at the thread count it was made with
ECO4_THREADS      := 10
ECO4_FLOW        := FLOW_WORK=build/eco4/flow FLOW_NETLIST=$(ECO4_NETLIST) FLOW_SDC=$(ECO4_SDC) \
	FLOW_CONSTRAINTS_DIR=$(ECO4_CONSTRAINTS) FLOW_CONFIG=$(ECO4_CONFIG) \
	FLOW_GRADE_FLOORPLAN=flow/grade1500/pins.tcl FLOW_GRADE_SCRIPTS=flow/grade1500/blockages.tcl \
	FLOW_IMAGE=runs/layout_place_eco4.png $(ECO4_BARS) FLOW_THREADS=$(ECO4_THREADS)
ECO4_TIES        := $(ECO2_REVISION_TIES)
ECO4_POWER       := POWER_SRC=build/eco4/src POWER_TOOL=laypnr POWER_PERIOD_PS=709 POWER_SDC=$(ECO4_SDC)

# Each mode's constraints under one folder, as the reports read them
$(ECO4_SDC): flow/constraints/func.sdc flow/constraints/reset_responses.sdc
	mkdir -p $(@D)
	cat $^ > $@
	cp flow/constraints/shift.sdc $(@D)/shift.sdc

$(eval $(call line_layout,ECO4,eco4))
