# Mojarra-DCE scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} { utl::error FLW 921 "Port scan_en is missing" }
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap each DFFHQN and DFFLQN for the scan flop of the same drive and Vt
set swapped 0
set flops [list]
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> phase drive vt]} {
    lappend flops [list $inst $phase $drive $vt]
  }
}
foreach item $flops {
  lassign $item inst phase drive vt
  set scan_master [$db findMaster SDF${phase}x${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { utl::error FLW 922 "No SDF${phase}x${drive} for [$inst getName]" }

  # Keep the flop's name and nets on the new instance
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  $inst rename "${name}__unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }

  # Leave SI open until the chains are stitched
  # On the flop's own D net it would carry a synchronizer's crossing past the exception on D.
  [$scan_inst findITerm SE] connect $scan_en_net
  odb::dbInst_destroy $inst
  incr swapped
}

# Report what is left unscanned
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DH|DL)} $master]} {
    puts "scan_swap: not scanned [$inst getName] ($master)"
    incr left
  }
}
puts "scan_swap: $swapped flops swapped for scan flops, $left sequential cells left unscanned"

# Read the constraints again
# The swap made new instances. An exception to the old flops' pins loses those pins and would
# stand as a bare exception from its clock, so every exception from a clock is removed first.
sta::unset_path_exceptions -from [all_clocks]
read_sdc $::env(MOJARRA_FUNC_SDC)
