# Baboon-ADF top flow settings

export DESIGN_NAME = baboon_adf
export DESIGN_NICKNAME = baboon_adf
export PLATFORM = asap7

export REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR := $(REPO_DIR)/flow/baboon_adf
export WORK_HOME ?= $(REPO_DIR)/build/baboon_adf
export NUM_CORES ?= 12

# slice abstract
export SLICE_VIEWS ?= $(REPO_DIR)/build/adf_slice/views
export SLICE_LEF = $(SLICE_VIEWS)/adf_slice.lef
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/adf_slice_slow.lib
export SLICE_GDS ?= $(REPO_DIR)/build/adf_slice/results/asap7/adf_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/adf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/adf_slice_fast.lib

# synthesis
SLICE_ONLY_RTL = $(REPO_DIR)/rtl/adf_slice.sv $(wildcard $(REPO_DIR)/rtl/adf_sram_*.sv)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(REPO_DIR)/rtl/adf_pkg.sv \
  $(filter-out $(REPO_DIR)/rtl/adf_pkg.sv $(SLICE_ONLY_RTL),$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE = $(REPO_DIR)/constraints/baboon_adf.func.sdc
export TOP_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = $(TOP_FLOW_DIR)/synth.tcl

# Yosys maps every flop to DFFHQx4, which has no scan twin, and the platform
# sets this list with a plain assignment after this file is read.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# scan_en stays free in the flow, so that hold repair sees the shift paths
export ADF_SCAN_EN_FREE = 1

# floorplan
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl die $(SLICE_LEF))
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl core $(SLICE_LEF))
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/slices.tcl
export POST_TAPCELL_TCL = $(TOP_FLOW_DIR)/strips.tcl
# Only the register port and verdict registers are held in their strips.
# Ingress registers held on the west edge put about 150 um of wire into the
# cycle that hashes and writes the window, so the placer keeps them near it.
export TOP_PORT_STRIPS ?= register_strip verdict_strip
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# Repair can drop a buffer deep inside a slice, 29 um from its nearest edge
export DETAIL_PLACEMENT_ARGS = -max_displacement {40 40}
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/report_place.tcl

# clock tree and repair
# The tree is built for the top's registers only; the slices are taken off
# the clock before it and fed from their own trunk after it (slice_trunk.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export TOP_SLICE_TRIM ?= 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 15
# Detailed routing took 28 ps from the issue loop's global-route slack in run
# r2, and 46 pins ended over the slew limit after extraction
export SETUP_SLACK_MARGIN = 30
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets on M6 and M7 pass over the slices. On M4 and up, the nets to
# the eastern slices took the crowded strip along their pin edge and arrived
# 60 to 80 ps after the estimate.
export MIN_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# Clock nets over these slews at SS on the global route are repaired, against
# the limit of 60 ps; the second applies to a single load over 50 um away. Run
# r14's slice trunk taps, each such a load at the end of about 95 um of M7, read
# 58 ps routed and 37 to 38 ps on the global route.
export TOP_CLOCK_SLEW_TARGET = 40
export TOP_CLOCK_SLEW_SINGLE = 35

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
