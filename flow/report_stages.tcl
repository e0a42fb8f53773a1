# Mojarra-DCE worst paths by register group

set results $::env(FLOW_RESULTS)
set odb $::env(FLOW_ODB)

# Read the slow corner and the functional constraints
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $odb
source $::env(FLOW_PLATFORM)/setRC.tcl

# Read the routed wires where a SPEF is given, else estimate them from placement
# Routed wires come before the constraints, which choose the port budgets' reference register
# from the clock arrivals as they are read (record hold-01). Estimated wires come after them,
# since the estimate needs the clocks to know the clock nets.
if {[regexp {^[4-6]_} [file tail $odb]]} { set ::clock_tree_built 1 }
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(FLOW_SPEF)] 1]
  read_spef $::env(FLOW_SPEF)
  sta::set_path_divider /
  read_sdc $::env(MOJARRA_ROOT)/constraints/func.sdc
} else {
  read_sdc $::env(MOJARRA_ROOT)/constraints/func.sdc
  estimate_parasitics -placement
}

# Return a register group: the instance name without bit index and cell suffix
proc register_group {pin} {
  set name [get_full_name $pin]
  regsub {\$_[^/]*/[^/]*$} $name {} name
  regsub {/[^/]*$} $name {} name
  regsub -all {\\?\[\d+\\?\]} $name {[*]} name
  return $name
}

# Collect the worst path of each start and end group
report_tns
report_worst_slack -max
report_worst_slack -min
set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 1000]
set worst [dict create]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[register_group $start] -> [register_group $end]"
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack [get_full_name $start] [get_full_name $end]]
  }
}
set rows {}
dict for {key value} $worst { lappend rows [list [lindex $value 0] $key [lindex $value 1] [lindex $value 2]] }
set out [open $results/stage_paths.txt w]
foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
  set line [format "%9.1f ps  %s" [lindex $row 0] [lindex $row 1]]
  puts $line
  puts $out $line
}
close $out
