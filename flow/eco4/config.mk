# Dibber-UDC release 1.4: the block's layout settings, with the REVISION ties
# held as in the grade

ECO4_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO4_DIR)/../config.mk

# REVISION ties kept through the floorplan's tie repair, so that the spares
# stage can put an alternate beside each
export FOOTPRINT_TCL      = $(ECO4_DIR)/../grade1500/pins.tcl
export FLOW_REVISION_TIES = u_regs.u_revision_bit_*.g_cell.u_tie
