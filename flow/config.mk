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
# The outline is fixed at the frozen netlist's 53% starting utilization with aspect 0.5 and a
# 2 um margin, snapped to the site grid, so that it no longer follows the cell count.
export DIE_AREA = 0 0 229.973 116.987
export CORE_AREA = 2.052 2.160 227.934 114.750
export MOJARRA_UTILIZATION = 53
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
# At 0.62 the logic strip between the macro rows filled to 60-77% local density after repair,
# and detailed routing spent most of its 3.5 h on M2 pin access there (run route-06), while the
# west strip and the east field stayed sparse. At 0.50 the strip spreads into them.
export PLACE_DENSITY = 0.50

# Port buffers are plain buffers. Left to choose, buffer_ports takes the freed hold cell HB3xp67.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/post_global_place.tcl
export MOJARRA_SCAN_CHAINS = 8

# Clock tree and repair
# pre_cts.tcl gives every register one gate-level cell (its clock gate, or a twin buffer for
# ungated banks), one branch and one leaf buffer, so the tree builder builds only the trunk to
# the gate level: the root nets alone are listed. The trunk drives up to 8 gates a buffer, from
# BUFx4 to BUFx12 under a BUFx12 root, with no dummy loads; with 16 gates on a BUFx8 the gates
# took their clock 40 ps later. Left to choose, the tree builder took BUFx24 for all 972
# buffers and added 634 dummy loads (run route-03).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -dont_use_dummy_load -no_insertion_delay -clk_nets {core_clk mgmt_clk}
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Timing repair keeps every port buffer; removing one left scan_in[4] on a scan flop (run route-06).
export SKIP_BUFFER_REMOVAL = 1
# Repair slew to 85% of the Liberty limit, so that extraction does not push long nets over it.
export SLEW_MARGIN = 15
# Repair setup to 45 ps at SS, the route-06 slack plus a little: copies of the input banks' gates
# far from the west pins left rec_valid at 25 ps at global route without it.
export SETUP_SLACK_MARGIN = 45

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_CONFIG_DIR)/pre_global_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_CONFIG_DIR)/layer_rc.tcl
