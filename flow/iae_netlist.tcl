# Mojarra-DCE netlist listing for the iae ECO

set platform $::env(FLOW_PLATFORM)
set out_path $::env(IAE_LISTING)

# Read a synthesized netlist, or a database
if {[info exists ::env(IAE_NETLIST)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_verilog $::env(IAE_NETLIST)
  link_design mojarra_dce
} else {
  read_db $::env(IAE_ODB)
}
set block [ord::get_db_block]

# List ports, then every instance with its master and the net on each signal pin
set out [open $out_path w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set line [list inst [$inst getName] [$master getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set direction [expr {[$iterm isOutputSignal] ? "o" : "i"}]
    lappend line "${direction}[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $out [join $line \t]
  incr count
}
close $out
puts "iae-netlist: listed $count instances in $out_path"
