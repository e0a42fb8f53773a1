# Mojarra-DCE clock tree insertion delay and skew

set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set platform $::env(CLOCK_PLATFORM)
set root $::env(CLOCK_ROOT)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set selftest [expr {[info exists ::env(CLOCK_SELFTEST)] && $::env(CLOCK_SELFTEST)}]
set errors 0

# Read the libraries of one corner
set tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
set libraries [concat \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*]] \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*]] \
  $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
foreach library $libraries { read_liberty $library }
puts "clock_tree: corner $corner ($tag), [llength $libraries] Liberty files"

# Read the database and its constraints
read_db $database
set sdc [file rootname $database].sdc
if {![file exists $sdc]} {
  set ::clock_tree_built 1
  set sdc $root/constraints/func.sdc
}
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock_tree: database $database, constraints $sdc"

# Delay one leaf clock pin for the self-test
# A chain of buffers is put in front of the clock pin of one core_clk flop in
# memory only. The database on disk is not written.
if {$selftest} {
  set block [ord::get_db_block]
  set victim [lindex [get_pins -of_objects [lindex [all_registers -clock core_clk -edge_triggered -cells] 100] -filter "direction == input && is_clock"] 0]
  set victim_iterm [sta::sta_to_db_pin $victim]
  set victim_inst [$victim_iterm getInst]
  set location [$victim_inst getLocation]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set net [$victim_iterm getNet]
  for {set k 0} {$k < 16} {incr k} {
    set buffer [odb::dbInst_create $block $master "clock_tree_selftest_buffer_$k"]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_tree_selftest_net_$k"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $victim_iterm disconnect
  $victim_iterm connect $net
  puts "clock_tree: self-test puts 16 BUFx2 in front of [get_full_name $victim]"
}

# Read or estimate the parasitics
if {$spef ne ""} {
  read_spef $spef
  puts "clock_tree: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "clock_tree: parasitics estimated from placement (no SPEF given)"
}

# Collect the register sinks of a clock
# Flop and latch clock pins come from the registers of the clock. Clock gates
# and buffers are not registers. Macro clock pins are added from the block
# instances, where a pin is a sink when the clock arrives at it.
proc register_sinks {clock} {
  set sinks [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach macro [get_cells -quiet -filter "is_memory"] {
    foreach pin [get_pins -quiet -of_objects $macro -filter "direction == input && is_clock"] {
      if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] >= 0} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $sinks]
}

# Report one clock against its limits
# Insertion delay is the late clock arrival of the rising source edge at the
# sink, with the constraints' timing derates.
proc report_clock {clock insertion_limit skew_limit corner} {
  set rows {}
  foreach pin [register_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} continue
    set cell [get_cells -of_objects $pin]
    lappend rows [list $arrival [get_full_name $pin] [get_property $cell ref_name] [get_property $cell is_memory]]
  }
  set count [llength $rows]
  if {$count == 0} {
    puts "clock_tree: FAIL $clock has no register sinks with a clock arrival"
    return 1
  }
  set rows [lsort -real -index 0 $rows]
  set minimum [lindex $rows 0 0]
  set maximum [lindex $rows end 0]
  set sum 0.0
  foreach row $rows { set sum [expr {$sum + [lindex $row 0]}] }
  set mean [expr {$sum / $count}]
  set skew [expr {$maximum - $minimum}]
  puts [format "clock_tree: %s at %s: %d register sinks, insertion delay min %.1f ps, max %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock $corner $count $minimum $maximum $mean $skew]
  puts "clock_tree: $clock earliest sinks"
  foreach row [lrange $rows 0 4] { puts [format "clock_tree:   %8.1f ps  %s (%s)" {*}[lrange $row 0 2]] }
  puts "clock_tree: $clock latest sinks"
  foreach row [lrange $rows end-4 end] { puts [format "clock_tree:   %8.1f ps  %s (%s)" {*}[lrange $row 0 2]] }

  # Show the spread without the macros for information
  set registers [lsearch -all -inline -index 3 $rows 0]
  if {[llength $registers]} {
    puts [format "clock_tree: %s at %s without macros: %d sinks, min %.1f ps, max %.1f ps, skew %.1f ps (not judged)" \
      $clock $corner [llength $registers] [lindex $registers 0 0] [lindex $registers end 0] \
      [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]]
  }
  if {$corner ne "slow"} { return 0 }

  set errors 0
  set verdict [expr {$maximum <= $insertion_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr errors }
  puts [format "clock_tree: %s %s insertion delay %.1f ps, limit %.0f ps at SS" $verdict $clock $maximum $insertion_limit]
  set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr errors }
  puts [format "clock_tree: %s %s skew %.1f ps, limit %.0f ps at SS" $verdict $clock $skew $skew_limit]
  return $errors
}

# Report both clocks
incr errors [report_clock core_clk 400 100 $corner]
incr errors [report_clock mgmt_clk 600 100 $corner]
if {$errors} {
  puts "clock_tree: FAIL $errors items over their limits at $corner"
  exit 1
}
puts "clock_tree: done at $corner"
exit 0
