# Mojarra-DCE layout boxes for the picture

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

# Write the die
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write every placed instance with its unit
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] == "CORE_WELLTAP" || [$master getType] == "ENDCAP"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set unit [lindex [split $name "."] 0]
  if {[$master isBlock]} {
    set unit "macro"
  } elseif {![string match "u_*" $unit]} {
    set unit "other"
  }
  puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "layout: wrote [llength [$block getInsts]] instances to $::env(LAYOUT_BOXES)"
