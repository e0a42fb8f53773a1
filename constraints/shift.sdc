# Mojarra-DCE scan shift mode

# Shift clocks on both clock ports
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Select the scan path
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n mgmt_rst_n}]

# Drive and load every port
# Hand-off timing models are written without one, because a driving cell on the clock port would enter every arc.
if {![info exists ::handoff_views] || !$::handoff_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Limit fan-out
# Repair left select lines on one buffer with over 100 loads, whose slew went past the Liberty limit.
set_max_fanout 32 [current_design]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their delays are derated by 10% and their setup and
# hold checks are made 10% longer. The early check factor applies to hold, so 50 ps of hold
# at a macro input is timed as 55 ps.
set macro_masters [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_masters
set_timing_derate -late 1.10 -cell_delay $macro_masters
set_timing_derate -early 1.10 -cell_check $macro_masters
set_timing_derate -late 1.10 -cell_check $macro_masters

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set mgmt_outside [at_mean_arrival mgmt_clk]

# Scan chains start and end on core_clk registers
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Record input and status, west edge
set rec_inputs [get_ports rec_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 425 $rec_inputs
set_input_delay {*}$core_outside -min 0 $rec_inputs
set_output_delay {*}$core_outside -max 425 [get_ports rec_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rec_ready]

# Defect and action output, east edge
set_output_delay {*}$core_outside -max 380 [get_ports act_*]
set_output_delay {*}$core_outside -min 0 [get_ports act_*]

# Event FIFO read side, north edge
set evt_inputs [get_ports evt_* -filter "direction == input"]
set evt_outputs [get_ports evt_* -filter "direction == output"]
set_input_delay {*}$mgmt_outside -max 1600 $evt_inputs
set_input_delay {*}$mgmt_outside -min 0 $evt_inputs
set_output_delay {*}$mgmt_outside -max 1600 $evt_outputs
set_output_delay {*}$mgmt_outside -min 0 $evt_outputs

# Synchronizer first stages by receiving clock
set core_sync_first [get_pins {*u_read_request_sync.sync_first*/D *u_read_reset_sync.sync_first*/D *u_read_gray_sync.sync_first*/D}]
set mgmt_sync_first [get_pins {*u_write_reset_sync.sync_first*/D *u_write_gray_sync.sync_first*/D}]

# The event FIFO's Gray pointers and reset handshake cross into the other domain through two-flop synchronizers. Gray pointer skew must stay under one core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks mgmt_clk] -to $core_sync_first
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to $mgmt_sync_first
# A synchronizer's first stage samples the other clock's data asynchronously, so the crossing has no hold requirement.
set_false_path -hold -from [get_clocks mgmt_clk] -to $core_sync_first
set_false_path -hold -from [get_clocks core_clk] -to $mgmt_sync_first
