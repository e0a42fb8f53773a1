# Mojarra-DCE netlist for the power simulation

set database $::env(POWER_DATABASE)
set work $::env(POWER_WORK)
read_db $database
set block [ord::get_db_block]

# Drop cells without logic pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" || [$mterm getSigType] eq "CLOCK"} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

# List the masters in use
set masters [dict create]
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $physical $name] < 0} {
    dict incr masters $name
    incr count
  }
}
set file [open "$work/masters.txt" w]
puts $file [join [dict keys $masters] "\n"]
close $file
puts "idle_power_netlist: $count logic instances of [dict size $masters] masters"

write_verilog -remove_cells $physical "$work/netlist.v"
puts "idle_power_netlist: netlist written"
