# Dibber-UDC two-lane derivative: the block's layout settings, and those of
# the derivative

LANES2_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LANES2_DIR)/../config.mk

# Macros
# The kernels sit in two 256x64 macros, like the other SRAMs of the north row
FLOW_MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_128x64

# Floorplan
# The outline is fixed at RTL freeze: 62% of the frozen netlist's 5,679.7 um2
# of cells and 10,674.0 um2 of macros at 1.6:1 gives this core.
export FLOW_CORE_SIZE = 205.632 128.520

# Output stage, fenced beside the m_axis_tready pin as in the 1.5 GHz grade
export FLOW_OUTPUT_STAGE     = u_pixel_path.u_axis_out.*
export FLOW_OUTPUT_STAGE_PIN = m_axis_tready
export FLOW_OUTPUT_STAGE_BOX = 36 14
export POST_MACRO_PLACE_TCL  = $(LANES2_DIR)/../grade1500/blockages.tcl

# Scan chains begin and end at the flops nearest their ports
export FLOW_SCAN_PORT_ENDS = 1

# REVISION and GRADE ties kept through the floorplan's tie repair
export FOOTPRINT_TCL      = $(LANES2_DIR)/pins.tcl
export FLOW_REVISION_TIES = u_regs.u_revision_bit_*.g_cell.u_tie u_regs.u_grade_bit_*.g_cell.u_tie
export FLOW_REVISION_TIE_COUNT = 8

# Drop estimate at placement: 8 x 2 + 2 x 3 + 8 x 2.5 = 42 mW of macros
export FLOW_MACRO_POWER = fakeregfile_128x64 2.5 fakeram_256x64 2.0 fakeram_256x128 3.0
