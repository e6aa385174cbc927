# ORFS settings of the compact derivative: those of the base, with its
# netlist and SRAMs, in an outline 24.3 um narrower (doc/specification.rst,
# Compact derivative)

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/compact/synth/calicut_npd.v

# floorplan
#
# The height and the west and east pin rows are the base's; the core keeps
# the base's 1.08 um margin. The base's netlist fills 60.1% of this core
# (cells as scan flops and SRAMs), and flow/floorplan.tcl stops above 61%.
# OUTLINE_ASPECT is height over width, 98.55 / 172.8.
export DIE_AREA = 0 0 172.8 98.55
export CORE_AREA = 1.08 1.08 171.72 97.47
export OUTLINE_UTILIZATION = 61
export OUTLINE_ASPECT = 0.5703

# The floorplan's timing repair keeps to the flow's cell list.
export FLOORPLAN_DONT_USE = 1

# placement
#
# The registers behind the hz_* pins are held within 5 um of the north edge
# below their pins. Placed freely they went 80 um south, and the top's
# driver then charged that wire (hz setup +4.8 ps at the first route).
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_regions.tcl
export PORT_REGIONS = hz_* 10 5

# Spare clusters, centres in um: four columns over the band between the SRAM
# pairs (x 47.5 to 125.3) at three heights, and three over the strip across
# the top (y 87.2 to 97.5), so that no point of a row lies farther than 30 um
# from a centre.
export SPARE_CENTRES = 57.2 15.1 76.7 15.1 96.1 15.1 115.6 15.1 \
  57.2 43.1 76.7 43.1 96.1 43.1 115.6 43.1 \
  57.2 71.1 76.7 71.1 96.1 71.1 115.6 71.1 \
  23.0 92.3 86.4 92.3 149.8 92.3

# The post-route repair clears the case analysis of the mode read before it,
# so that shift times scan_en as an input under its 3 ns budget, as sign-off
# does, not held at 0 by func.
export ECO_MODE_CLEAR = 1

# clock tree
#
# The SRAM clock driver is chosen among the tree's buffers, over the shorter
# wires of this core, for a lead of 18 ps at the tree's estimate. Routing
# adds 4 to 7 ps at SS to that estimate: aimed at 20 ps, sram3 came to
# 35.3 ps against the 35 ps bound of make clock-arrival, and aimed at 15 ps
# the SRAM inputs took 141 hold cells against 21.
export SRAM_CLOCK_DRIVERS = $(CTS_BUF_LIST)
export SRAM_CLOCK_LEAD = 18

# The hold registers and the coefficient flops hang on gated branches of
# their own, and on the compact's first release 6.0 layout the coefficient
# branch came 26 ps later at FF than the hold register's, so that 524 of its
# 1,166 hold cells padded the load paths into the coefficient flops, against
# the limit of 1,024. The tree's skew is therefore held to 20 ps, not the
# base's 30 ps, and hold is repaired to 10 ps in hand, not 15 ps, because
# those paths ended routed at +24 to +27 ps with two hold cells each.
# Alone, the lower margin left 1,115 hold cells and the skew bound 1,092
# (runs/release60.rst).
export CLOCK_SKEW_LIMIT = 20
export HOLD_SLACK_MARGIN = 10

