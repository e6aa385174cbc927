# ORFS settings of the wide derivative: those of the base, with two 256x256
# SRAMs in place of the four 256x128

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# One SRAM stands upright at each end of the core, pins facing the logic.
export SRAM_ARRANGEMENT = wide

# The floorplan's timing repair keeps to the flow's cell list.
export FLOORPLAN_DONT_USE = 1

# The wide derivative keeps the U-turn scan order of flow/scan_order.tcl.
# Its layout took 620 hold cells in that order, 262 of them on scan links,
# against the limit of 1,165 (runs/release60.rst).
export SCAN_LEAF_ORDER = uturn
