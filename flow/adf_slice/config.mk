# adf_slice implementation settings

export DESIGN_NAME = adf_slice
export DESIGN_NICKNAME = adf_slice
export PLATFORM = asap7

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW = $(PROJECT_ROOT)/flow/adf_slice
export SCAN_SCRIPTS = $(PROJECT_ROOT)/flow/scan
export COMMON_SCRIPTS = $(PROJECT_ROOT)/flow/common
export WORK_HOME = $(PROJECT_ROOT)/build/adf_slice
export SLICE_VIEWS ?= $(WORK_HOME)/views
export NUM_CORES = 4

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  adf_pkg.sv \
  adf_slice.sv \
  adf_secded_enc.sv \
  adf_secded_dec.sv \
  adf_sram_256x64.sv \
  adf_sram_256x128.sv \
  adf_clock_gate.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/adf_slice.func.sdc
export SLICE_SDC = $(SDC_FILE)

# The flow times the shift paths at the functional clock for hold repair.
export ADF_SCAN_EN_FREE = 1

# The platform sets this list with a plain assignment. DFFHQx4 has no scan
# twin, and the scan flops stay usable so that repair can size them.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# SRAM macros
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 3
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/report_place.tcl

# Clock tree and repair
# Repair hold to 25 ps. Extraction after routing reads a long port net's
# hold about 13 ps below the global-route estimate, and flat timing at the
# top reads a block's internal hold 4 to 6 ps lower again.
export HOLD_SLACK_MARGIN = 25
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
