# Mojarra-DCE hold on a stage database

set odb $::env(FLOW_ODB)
set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)

# Read one corner and the mode's constraints
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach library $::env(STAGE_LIBS) { read_liberty $library }
read_db $odb
source $::env(FLOW_PLATFORM)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MOJARRA_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Estimate the wires from placement
estimate_parasitics -placement

# Count hold endpoints under 0, 6 and 10 ps
set hold [worst_slack -min]
if {![string is double -strict $hold]} {
  puts "stage-hold: $mode $corner: no hold slack could be read"
  exit 1
}
set counts {0 0 0}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 10] {
  set slack [get_property $path slack]
  foreach limit {0 6 10} index {0 1 2} {
    if {$slack < $limit} { lset counts $index [expr {[lindex $counts $index] + 1}] }
  }
}
puts [format "stage-hold: %s %s %s: hold WNS %.1f ps, endpoints under 0/6/10 ps: %s" \
  [file tail $odb] $mode $corner $hold [join $counts /]]
report_checks -path_delay min -group_path_count 5 -format end
