# Mojarra-DCE timing repair after the clock tree

# Balance the leaves on the built tree
set ::clock_tree_built 1
read_sdc $::env(MOJARRA_FUNC_SDC)
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement

# Restitch the scan chains along the built tree, ahead of hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# Read the SDC again so that port delays count from the balanced tree's mean arrival
read_sdc $::env(MOJARRA_FUNC_SDC)
estimate_parasitics -placement

# Repair the scan enable's nets to the clock gates that moved with their banks
# Case analysis makes scan_en a constant, which repair leaves alone, so it is lifted for this repair.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
