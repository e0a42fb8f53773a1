# Mojarra-DCE pin placement

source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Return the ports matching the patterns, bus bits in index order
proc ports_by_pattern {block patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend group [list $index $name]
    }
    foreach item [lsort -integer -index 0 $group] {
      if {[lsearch -exact $found [lindex $item 1]] < 0} { lappend found [lindex $item 1] }
    }
  }
  return $found
}

# Spread ports evenly along one edge between two coordinates
proc spread_pins {names edge layer from to die_box} {
  lassign $die_box die_lx die_ly die_ux die_uy
  set count [llength $names]
  if {$count == 0} { utl::error FLW 911 "No ports for the $edge edge" }
  set step [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      west  { set location [list $die_lx $along]; set size {0.192 0.024} }
      east  { set location [list $die_ux $along]; set size {0.192 0.024} }
      south { set location [list $along $die_ly]; set size {0.024 0.192} }
      north { set location [list $along $die_uy]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
  puts [format "pins: %3d on the %-5s edge (%s) from %.2f to %.2f um" $count $edge $layer $from $to]
}
set die_box [list $die_lx $die_ly $die_ux $die_uy]

# Place the record input and core reset on the west edge
set west [ports_by_pattern $block {rec_valid rec_kind* rec_second rec_ready rec_data* core_rst_n}]
spread_pins $west west M4 [expr {$die_ly + 3}] [expr {$die_uy - 3}] $die_box

# Place the defect and action output on the east edge, below the FIFO macro
set fifo_height 28.0
set east [ports_by_pattern $block {act_valid act_kind* act_data*}]
spread_pins $east east M4 [expr {$die_ly + 3}] [expr {$die_uy - $fifo_height - 6}] $die_box

# Place the event FIFO read side and the management clock above the FIFO macro
set north [ports_by_pattern $block {evt_valid evt_ready evt_data* mgmt_clk mgmt_rst_n}]
spread_pins $north north M5 [expr {$die_ux - 40}] [expr {$die_ux - 3}] $die_box

# Place core_clk in the south row's middle pin channel
set macro_width 16.72
set clock_x [plan_channel_centre $block 1 $macro_width]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_ly] -pin_size {0.024 0.192} -force_to_die_boundary
puts [format "pins: core_clk on the south edge at %.2f um" $clock_x]

# Place the scan ports on the south edge, east of the state macros
set south [ports_by_pattern $block {scan_en scan_in* scan_out*}]
spread_pins $south south M5 [expr {$die_ux - 60}] [expr {$die_ux - 5}] $die_box

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "Port [$bterm getName] has no place"
  }
}
