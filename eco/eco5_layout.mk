# Release 1.5 layout: the grade's floorplan settings and flow on the 1.5
# netlist, with the 1.x constraints and the register reset's way to the responses
#
#   make eco5-place, eco5-base, eco5, eco5-image, eco5-power (eco/line_layout.mk)

ECO5_NETLIST     ?= build/eco5/synth/dibber_udc.v
ECO5_CONSTRAINTS := build/eco5/constraints
ECO5_SDC         := $(ECO5_CONSTRAINTS)/func.sdc
# The settings of release 1.4, which 1.5 keeps
ECO5_CONFIG      := flow/eco4/config.mk
# Repair took a clock inverter (CKINVDCx14) for data on scan chain 12, where
# the spares stage's walk of the chains stops, so the repairs bar them, and
# the clock tree stage's repair holds the input ports' buffers
ECO5_BARS        := FLOW_EXTRA_DONT_USE='CKINVDC*' FLOW_PLACE_DONT_USE='CKINVDC*' FLOW_KEEP_PORT_BUFFERS=1
# The layout repeats exactly only at the thread count it was made with
ECO5_THREADS     := 8
ECO5_FLOW        := FLOW_WORK=build/eco5/flow FLOW_NETLIST=$(ECO5_NETLIST) FLOW_SDC=$(ECO5_SDC) \
	FLOW_CONSTRAINTS_DIR=$(ECO5_CONSTRAINTS) FLOW_CONFIG=$(ECO5_CONFIG) \
	FLOW_GRADE_FLOORPLAN=flow/grade1500/pins.tcl FLOW_GRADE_SCRIPTS=flow/grade1500/blockages.tcl \
	FLOW_IMAGE=runs/layout_place_eco5.png $(ECO5_BARS) FLOW_THREADS=$(ECO5_THREADS)
ECO5_TIES        := $(ECO2_REVISION_TIES)
ECO5_POWER       := POWER_SRC=build/eco5/src POWER_TOOL=laypnr POWER_PERIOD_PS=709 POWER_SDC=$(ECO5_SDC)

# Each mode's constraints under one folder, as the reports read them
$(ECO5_SDC): flow/constraints/func.sdc flow/constraints/reset_responses.sdc
	mkdir -p $(@D)
	cat $^ > $@
	cp flow/constraints/shift.sdc $(@D)/shift.sdc

$(eval $(call line_layout,ECO5,eco5))
