# Mojarra-DCE macro placement

source [file join [file dirname [info script]] floorplan_plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the state slices and the FIFO macro by master
set fifo ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
      utl::error FLW 901 "State macro [$inst getName] has no slice index"
    }
    set slice($k) $inst
  } elseif {$master eq "fakeregfile_64x64" && [string match *u_event_fifo* [$inst getName]]} {
    set fifo $inst
  }
}
if {[array size slice] != 12 || $fifo eq ""} {
  utl::error FLW 902 "Expected 12 state slices and one FIFO macro, found [array size slice] and '$fifo'"
}

# The macros' M4 pins sit on a 0.048 um pitch from their origin, so an origin on a
# multiple of the M4 track pitch puts every pin on a track.
set m4_pitch 0.048

# Place slices 0-5 on the south row and 6-11 on the north row in facing pairs
set master [$slice(0) getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
for {set k 0} {$k < 12} {incr k} {
  lassign [plan_slice_origin $block $k $macro_width $macro_height] x y orient
  set y [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  puts [format "macros: slice %2d %-40s at (%.3f, %.3f) %s" $k [$slice($k) getName] $x $y $orient]
  place_macro -macro_name [$slice($k) getName] -location [list $x $y] -orientation $orient -exact
}

# Place the FIFO macro in the north-east corner, pins facing west
lassign [plan_core_box $block] core_lx core_ly core_ux core_uy
set fifo_master [$fifo getMaster]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set x [expr {floor(($core_ux - $fifo_width - $core_lx) / 0.054) * 0.054 + $core_lx}]
set y [expr {floor(($core_uy - $fifo_height) / $m4_pitch + 1e-6) * $m4_pitch}]
puts [format "macros: FIFO %s at (%.3f, %.3f) R0" [$fifo getName] $x $y]
place_macro -macro_name [$fifo getName] -location [list $x $y] -orientation R0 -exact

# Fix them
foreach inst [concat [array get slice] $fifo] {
  if {[string is integer $inst]} continue
  $inst setPlacementStatus FIRM
}
