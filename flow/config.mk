# Mojarra-DCE flow settings

FLOW_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export MOJARRA_ROOT ?= $(abspath $(FLOW_CONFIG_DIR)/..)

# Design and platform
export DESIGN_NAME = mojarra_dce
export DESIGN_NICKNAME = mojarra_dce
export PLATFORM = asap7
export PLATFORM_DIR = $(MOJARRA_ROOT)/build/platform/asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(MOJARRA_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(MOJARRA_ROOT)/constraints/func.sdc
export MOJARRA_FUNC_SDC = $(MOJARRA_ROOT)/constraints/func.sdc
export MOJARRA_SHIFT_SDC = $(MOJARRA_ROOT)/constraints/shift.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# Floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 2
export PRE_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_CONFIG_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_CONFIG_DIR)/taps.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62

# Port buffers are plain buffers. Left to choose, buffer_ports takes the freed hold cell HB3xp67.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export MOJARRA_SCAN_CHAINS = 8

# Clock tree and repair
# Left to choose, the tree builder took BUFx24 for all 972 tree buffers and added 634 dummy
# loads, so the tree above the clock gates dominated idle power (run route-03). The tree is built
# from BUFx4 and BUFx8 under a BUFx12 root, with no dummy loads. Its 42 delay buffers, which
# held the ungated flops back to the gated banks' latency, toggled in idle as well and took idle
# power over its limit (run route-04), so no insertion delay is added; the ungated flops then
# take their clock up to 190 ps before the gated banks, and repair times them as they are.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -dont_use_dummy_load -no_insertion_delay
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_CONFIG_DIR)/layer_rc.tcl
