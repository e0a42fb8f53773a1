# Mojarra-DCE taps and end caps

source [file join [file dirname [info script]] floorplan_plan.tcl]

# Cut the rows around the macros and drop segments too short to take a tap
puts "taps: halo $::plan_halo um around macros, row segments under $::plan_row_min um removed"
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::plan_halo \
  -halo_width_y $::plan_halo \
  -row_min_width $::plan_row_min

# Keep global placement out of the pin channels
# Their rows stay open, so that the buffers that repair inserts on long wires over a
# macro row can be legalized within reach. Without rows, a buffer dropped over a
# channel lies more than the detailed placer's 27 um from any site (DPL-0036).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::plan_halo * $dbu)}]
set reach [expr {round(($::plan_channel + 0.5) * $dbu)}]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set inst
}]
foreach left $macros {
  if {[$left getOrient] ne "MY"} continue
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {[$right_box yMin] != [$left_box yMin] || $gap <= 0 || $gap > $reach} continue
    set blockage [odb::dbBlockage_create $block [expr {[$left_box xMax] + $halo}] [$left_box yMin] \
                    [expr {[$right_box xMin] - $halo}] [$left_box yMax]]
    $blockage setSoft
    puts [format "taps: soft blockage over the pin channel of %s and %s" [$left getName] [$right getName]]
  }
}
