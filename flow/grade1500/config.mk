# Dibber-UDC 1.5 GHz grade: the block's layout settings, and those of the grade

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../config.mk

# Output stage
# m_axis_tready reaches the hold select of the 98 port registers, whose
# budget leaves 666 - 390 - 21 = 255 ps for the whole path. In 1.3 the
# registers followed their pins from 44 to 203 um and the trunk from the pin
# at 23 um took about 284 ps. They are fenced next to the pin instead, and
# m_axis_tdata uses its own 666 - 320 - 21 = 325 ps to reach its pins.
export FLOW_OUTPUT_STAGE     = u_pixel_path.u_axis_out.*
export FLOW_OUTPUT_STAGE_PIN = m_axis_tready
export FLOW_OUTPUT_STAGE_BOX = 36 14
export POST_MACRO_PLACE_TCL  = $(GRADE_DIR)/blockages.tcl

# Scan chains begin and end at the flops nearest their ports, since scan_in
# and scan_out keep 355 ps of the 666 ps cycle in the functional mode
export FLOW_SCAN_PORT_ENDS = 1

# REVISION ties kept through the floorplan's tie repair
export FOOTPRINT_TCL      = $(GRADE_DIR)/pins.tcl
export FLOW_REVISION_TIES = u_regs.u_revision_bit_*.g_cell.u_tie

# Drop estimate at placement, with the SRAM powers scaled to the grade's clock
export FLOW_MACRO_POWER = fakeregfile_128x64 2.67 fakeram_256x64 2.13 fakeram_256x128 3.2 fakeram7_64x256 3.2

# Register tree root delay
# A delay stage is some 30 ps at SS, and the grade's core tree reaches its
# port registers about 8 ps ahead of its mean. With the block's bias of 18 ps
# the loop took a fourth stage for a gap of 15.7 ps and put the register
# slave's port registers 33.5 ps after the core's; 25 ps stops it at three.
export FLOW_CLOCK_ROOT_BIAS = 25
