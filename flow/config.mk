# ORFS settings of calicut_npd

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR ?= $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = calicut_npd
export DESIGN_NICKNAME = calicut_npd
export PLATFORM = asap7

# inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/calicut_npd.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/calicut_npd.sdc

# Libraries and corners
#
# The netlist is LVT. SLVT is read so that timing repair can swap a critical
# cell to it, and RVT buffers only for the driving cell that the SDC names.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# The platform sets its own list after this file, so ours must override it.
# It bars the weak xp cells by their first letters, so that the kit's hold
# cells (HB1xp67 to HB4xp67) stay free: hold repair then puts one cell sized
# for a link in place of a chain of buffers.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* \
  I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# floorplan
#
# The outline is fixed. It was derived from the frozen netlist at a starting
# utilization of 53% and a 2:1 aspect (doc/specification.rst, Floorplan), and
# flow/floorplan.tcl stops if a netlist fills more than 53% of its core.
export DIE_AREA = 0 0 197.1 98.55
export CORE_AREA = 1.08 1.08 196.02 97.47
export OUTLINE_UTILIZATION = 53
export OUTLINE_ASPECT = 0.5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# SRAMs
#
# Turned SRAMs along the north and south edges leave every M4 pin shut in by
# the SRAM's own M4 obstruction, so they stand upright at the west and east
# ends (runs/floorplan_trial.rst).
export SRAM_ARRANGEMENT = upright
export SRAM_PIN_CHANNEL = 3

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spare_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# clock tree
#
# Sizes and bounds are derived in runs/first_route.rst. CLOCK_SKEW_LIMIT and
# CLOCK_SINK_SLEW are in ps and go to the tree builder through tools/flow.mk.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 15
export CTS_BUF_DISTANCE = 60
export CLOCK_SKEW_LIMIT = 30
export CLOCK_SINK_SLEW = 60
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Scan chains after the tree run from the latest leaf to the earliest, so
# that no link between two leaves needs a hold cell. In the U-turn order the
# base's links took 390 hold cells, 1,188 in all against the limit of 1,165
# (runs/release60.rst); the compact derivative's took 385 and 251 in this
# order, for 6.4 mm more scan wire (runs/release50.rst).
export SCAN_LEAF_ORDER = latency

# Timing is repaired in POST_CTS_TCL, once the port delays count from the
# built tree. SDC_FILE is gone by then, so the hooks read the constraints
# from PROJECT_SDC. The hold margin is in ps.
export SKIP_CTS_REPAIR_TIMING = 1
export PROJECT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15

# Setup is repaired to 25 ps in hand at the placement's estimate. At 943 ps
# register paths and the fixed port budgets gain 229 ps, paths from and to
# half-period ports 114.5 ps, and the 943 ps crossing bounds nothing.
export SETUP_SLACK_MARGIN = 25

# routing and final report
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

export NUM_CORES ?= 4
