# Mojarra-DCE planted floorplan fault

# Turn one state macro to R90 and move one record input to the east edge
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {g_slice\\?\[3\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "plant: [$inst getName] turned to R90"
    break
  }
}
set die [$block getDieArea]
set pin [lindex [[$block findBTerm {rec_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 192}] 20000 [$die xMax] 20024
puts "plant: rec_data\[0\] moved to the east edge"
write_db $::env(FLOW_PLANTED)
