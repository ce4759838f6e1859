# Dibber-UDC release 1.4: the grade's layout settings at the 1.x clocks

ECO4_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO4_DIR)/../grade1500/config.mk

# The grade's settings hold the REVISION ties through the floorplan's tie
# repair and fence the output stage by its pin. With the block's own settings
# the repair replaced the ties, so the spares stage put no alternates beside
# them, and holding the ties alone left a pocket of u_core_ctrl registers by
# the top edge that no spare cluster could reach.

# Drop estimate at placement with the SRAM powers at the 1.x clock
export FLOW_MACRO_POWER = fakeregfile_128x64 2.5 fakeram_256x64 2.0 fakeram_256x128 3.0 fakeram7_64x256 3.0
