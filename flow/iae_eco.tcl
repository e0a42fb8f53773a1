# Mojarra-DCE incoming alignment error ECO on release 1.1's routed block

set start_results $::env(IAE_START)
set out_results $::env(IAE_RESULTS)
set platform $::env(FLOW_PLATFORM)
set patch_path $::env(IAE_PATCH)
file mkdir $out_results

# Both corners, each with sign-off's parasitics of the start database
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(ECO_FAST_LIBS) { read_liberty -corner fast $library }
read_db $start_results/6_final.odb
foreach pattern $::env(ECO_DONT_USE) { set_dont_use [get_lib_cells $pattern] }
foreach {corner file} [list slow $::env(ECO_SPEF_DIR)/SS.spef fast $::env(ECO_SPEF_DIR)/FF.spef] {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
  read_spef -corner $corner $file
  sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $::env(MOJARRA_FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

proc eco_report {label} {
  foreach corner {slow fast} {
    puts [format "iae-eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
eco_report start

# Estimate a net again whenever the resizer changes it; the rest keep sign-off's wires
est::set_parasitics_src placement
eco_report "with estimates for changed nets"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Remember each instance's master and each net's pins, so that changes are known afterwards
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# Take the fillers out and hold every placed cell
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Find a net of the patch: a new one, or one of the start database
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 961 "Net $name of the patch not found" }
  return $net
}

# Split INSTANCE/PIN at its last divider
proc find_pin {path} {
  set divider [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$divider - 1}]]]
  if {$inst eq "NULL"} { utl::error FLW 962 "Instance of $path not found" }
  set iterm [$inst findITerm [string range $path [expr {$divider + 1}] end]]
  if {$iterm eq "NULL"} { utl::error FLW 963 "Pin $path not found" }
  return $iterm
}

# Read the patch of flow/iae_cones.py
set file [open $patch_path]
set lines [split [read -nonewline $file] \n]
close $file
set new_insts {}
set new_flops {}
set sinks {}
set drives {}
set connects {}
set clock_sinks {}
foreach line $lines {
  if {[string match "#*" $line]} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    flop {
      # Make each new register a scan flop of the same drive and threshold voltage
      lassign $fields - name master
      if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> phase drive vt]} {
        utl::error FLW 964 "New register $name has master $master"
      }
      set scan_master [$db findMaster SDF${phase}x${drive}_ASAP7_75t_$vt]
      set inst [odb::dbInst_create $block $scan_master $name]
      lappend new_insts $inst
      lappend new_flops $inst
    }
    cell {
      lassign $fields - name master
      set lib_master [$db findMaster $master]
      if {$lib_master eq "NULL"} { utl::error FLW 965 "Master $master not found" }
      lappend new_insts [odb::dbInst_create $block $lib_master $name]
    }
    connect {
      lappend connects [lrange $fields 1 end]
    }
    sink {
      if {[string match */CLK [lindex $fields 1]]} {
        lappend clock_sinks [lrange $fields 1 end]
      } else {
        lappend sinks [lrange $fields 1 end]
      }
    }
    drive {
      lappend drives [lrange $fields 1 end]
    }
    default {
      utl::error FLW 966 "Unparsed patch line: $line"
    }
  }
}
puts "iae-eco: patch adds [llength $new_insts] cells, [llength $new_flops] of them registers"

# Connect the new cells
foreach item $connects {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  [$inst findITerm $pin] connect [patch_net $net_name]
}

# Move each changed register input to its new cone, and remember the nets it leaves
set left_nets {}
set new_flop_names {}
foreach inst $new_flops { lappend new_flop_names [$inst getName] }
foreach item $sinks {
  lassign $item path net_name
  set iterm [find_pin $path]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend left_nets $old
  }
  $iterm connect [patch_net $net_name]
}
puts "iae-eco: moved [llength $sinks] register and macro inputs"

# Drive each changed output port through a port buffer, as the flow buffers every port
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach item $drives {
  lassign $item port net_name
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend left_nets [odb::dbNet_create $block iae_left_[regsub -all {[^A-Za-z0-9]} $port _]]
      $iterm connect [lindex $left_nets end]
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer_master iae_output_buffer_[regsub -all {[^0-9]} $port ""]]
  [$buffer findITerm A] connect [patch_net $net_name]
  [$buffer findITerm Y] connect $port_net
  lappend new_insts $buffer
  set box [lindex [$bterm getBPins] 0]
  set box [lindex [$box getBoxes] 0]
  $buffer setLocation [expr {[$box xMin] - 6 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
puts "iae-eco: drove [llength $drives] output ports through new port buffers"

# Remove the gates that the change leaves driving nothing
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
set removed {}
set queue {}
foreach net $left_nets { lappend queue [$net getName] }
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  if {![is_logic $driver]} continue
  set used 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
    set other [$iterm getNet]
    if {[llength [$other getBTerms]] || [llength [$other getITerms]] > 1} { set used 1 }
  }
  if {$used} continue
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$pin_net getName]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach output $outputs { odb::dbNet_destroy $output }
  set queue [concat $queue $inputs]
}
puts "iae-eco: removed [llength $removed] gates left driving nothing"
foreach item $removed { puts "iae-eco:   removed $item" }

# Place the new cells by global placement around the held start cells
# Placed at the centres of their pins and legalised, the cones' cells piled up about 120 to a
# 10 um square, and detailed routing around those piles stalled near 1,800 violations (record
# eco-iae-02). Incremental global placement spreads them by density and keeps every locked cell.
foreach inst $new_insts { $inst setPlacementStatus NONE }
global_placement -incremental -density $::env(IAE_DENSITY) -skip_io
foreach inst [$block getInsts] {
  if {[dict exists $masters_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} { utl::error FLW 967 "New cell [$inst getName] was not placed" }
}

# Hang each new register on the clock leaf of its group's clock gate, next to the nearest flop there
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        incr flops
      } elseif {[regexp {^(BUF|CKBUF)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
    if {$flops} { lappend leaves $current }
  }
  return $leaves
}
proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr {abs($x - $ox) + abs($y - $oy)}]
}
set leaf_of [dict create]
set neighbour_of [dict create]
foreach item $clock_sinks {
  lassign $item path net_name
  set iterm [find_pin $path]
  set inst [$iterm getInst]
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_nets [patch_net $net_name]] {
    foreach load [$leaf getITerms] {
      set other [$load getInst]
      if {[$load isOutputSignal] || $other eq $inst || ![string match SDF* [[$other getMaster] getName]]} continue
      if {[lsearch -exact $new_flops $other] >= 0} continue
      set d [distance $inst $other]
      if {$d < $best_distance} {
        set best_distance $d
        set best $other
      }
    }
  }
  if {$best eq ""} { utl::error FLW 968 "No clock leaf with flops below $net_name for $path" }
  set leaf [[$best findITerm CLK] getNet]
  $iterm connect $leaf

  # Put the register beside that flop, close to its leaf buffer
  # Left where global placement put them, five new registers on one leaf took its clock slew at
  # TT to 84.9 ps, over the 60 ps limit (record eco-iae-02).
  $inst setLocation {*}[$best getLocation]
  $inst setPlacementStatus PLACED
  dict set leaf_of [$inst getName] [$leaf getName]
  dict set neighbour_of [$inst getName] [$best getName]
  puts "iae-eco: [$inst getName] on clock leaf [$leaf getName], after [$best getName] in its chain"
}

# Read the chains of the start database
set chains {}
set file [open $start_results/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[regexp {^chain (\d+) } $line]} {
    lappend chains {}
    continue
  }
  set fields [split [string trim $line] " "]
  if {[llength $fields] != 3} { utl::error FLW 969 "Unparsed chain line: $line" }
  set last [expr {[llength $chains] - 1}]
  lset chains $last [concat [lindex $chains $last] [list $fields]]
}
close $file
set chain_count [llength $chains]
set heads {}
set order {}
foreach chain $chains {
  set first [$block findInst [lindex $chain 0 0]]
  lappend heads [[$first findITerm SI] getNet]
  set order [concat $order $chain]
}

# Put each new register into the order after its neighbour on the same leaf
foreach inst $new_flops {
  set name [$inst getName]
  set neighbour [dict get $neighbour_of $name]
  set index [lsearch -exact -index 0 $order $neighbour]
  if {$index < 0} { utl::error FLW 970 "Flop $neighbour is in no chain" }
  set order [linsert $order [expr {$index + 1}] [list $name flop core_clk]]
  set neighbour_inst [$block findInst $neighbour]
  [$inst findITerm SE] connect [[$neighbour_inst findITerm SE] getNet]
}

# Cut the order into chains of equal length within one flop
set flop_count 0
foreach item $order { if {[lindex $item 1] eq "flop"} { incr flop_count } }
set new_chains {}
set position 0
for {set k 0} {$k < $chain_count} {incr k} {
  set length [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
  set chain {}
  set flops 0
  while {$flops < $length} {
    set item [lindex $order $position]
    lappend chain $item
    if {[lindex $item 1] eq "flop"} { incr flops }
    incr position
  }
  foreach end [list [lindex $chain 0] [lindex $chain end]] {
    if {[lindex $end 1] ne "flop" || [string match -nocase *sync* [lindex $end 0]]} {
      utl::error FLW 971 "Chain $k would end on [lindex $end 0]"
    }
  }
  lappend new_chains $chain
}
if {$position != [llength $order]} { utl::error FLW 972 "Chains hold $position of [llength $order] elements" }

# Return the scan output net of a chain element
proc scan_output {name} {
  set inst [$::block findInst $name]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} { set iterm [$inst findITerm Q] }
  if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $::block "${name}_scan_qn"] }
  return [$iterm getNet]
}

# Return the pin that drives a net, through buffers
proc source_pin {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $driver }
    set net [[$inst findITerm A] getNet]
  }
}

# Stitch every hop whose source changed, and keep the rest with their hold buffers
set rewired 0
set scan_left_nets {}
set chain_lines {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $new_chains $k]
  set previous ""
  foreach item $chain {
    lassign $item name kind domain
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
    if {$previous eq ""} {
      set wanted [lindex $heads $k]
      set wanted_source [source_pin $wanted]
    } else {
      set wanted [scan_output $previous]
      set wanted_source [source_pin $wanted]
    }
    set net [$input getNet]
    if {$net eq "NULL" || [source_pin $net] ne $wanted_source} {
      if {$kind ne "flop"} { utl::error FLW 973 "Lock-up latch $name would get a new source" }
      if {$net ne "NULL"} {
        $input disconnect
        lappend scan_left_nets $net
      }
      $input connect $wanted
      incr rewired
    }
    set previous $name
  }
  set buffer [$block findInst scan_out_buffer_$k]
  set input [$buffer findITerm A]
  set wanted [scan_output $previous]
  if {[source_pin [$input getNet]] ne [source_pin $wanted]} {
    set old [$input getNet]
    $input disconnect
    lappend scan_left_nets $old
    $input connect $wanted
    incr rewired
  }
  set flops 0
  foreach item $chain { if {[lindex $item 1] eq "flop"} { incr flops } }
  lappend chain_lines "chain $k scan_in\[$k\] scan_out\[$k\] $flops"
  foreach item $chain { lappend chain_lines "  [join $item " "]" }
}
puts "iae-eco: $flop_count scan flops in $chain_count chains, $rewired scan hops stitched again"

# Remove scan hold buffers that the new stitching left driving nothing
set queue {}
foreach net $scan_left_nets { lappend queue [$net getName] }
set swept 0
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  puts "iae-eco:   removed [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr swept
  if {$input ne "NULL"} { lappend queue [$input getName] }
}
puts "iae-eco: removed $swept scan buffers left driving nothing"

# Write the chain list
set out [open $out_results/scan_chains.txt w]
puts $out "# Mojarra-DCE scan chains, written by flow/iae_eco.tcl from the start database's list"
puts $out "# chain scan_in scan_out flops; then one line per element in shift order"
puts $out [join $chain_lines \n]
close $out

# Legalise the new cells around the held ones, with room between them
# Placed at the centres of their pins, the cones' cells piled up about 120 to a 10 um square, and
# detailed routing around those piles stalled near 1,800 violations (record eco-iae-02).
set new_cell_names {}
foreach inst $new_insts { lappend new_cell_names [$inst getName] }
set_placement_padding -instances [get_cells $new_cell_names] -left $::env(IAE_PADDING) -right $::env(IAE_PADDING)
detailed_placement
check_placement -verbose

# Repair the changed nets: slew and load, then setup and hold with the same margins as the timing ECO
set touched [dict create]
proc touch_changed {} {
  set ::touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
    }
  }
  dict for {name pins} [net_pins $::block] {
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne $pins} {
      dict set ::touched $name [$::block findNet $name]
    }
  }
}
proc estimate_touched {} {
  dict for {name net} $::touched {
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} { utl::error FLW 974 "Net $name not found for estimation" }
    est::estimate_parasitic_net $sta_net
  }
}
# The resizer sets up its estimation in repair_design, and estimate_parasitic_net crashed before it
repair_design -slew_margin 15
touch_changed
estimate_touched
eco_report "patched, slew and load repaired"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_GUARD)
touch_changed
estimate_touched
eco_report "patched and repaired"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out_results/iae_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
  > $out_results/iae_hold_fast.rpt

# Legalise repair's cells, then free every cell
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Print what the ECO adds, removes and resizes
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    lappend added "$name $master"
  } elseif {[dict get $masters_before $name] ne $master} {
    lappend resized "$name [dict get $masters_before $name] $master"
  }
}
set report [open $out_results/iae_changes.txt w]
foreach item $added { puts $report "added $item" }
foreach item $removed { puts $report "removed $item" }
foreach item $resized { puts $report "resized $item" }
dict for {name net} $touched { puts $report "rerouted $name" }
close $report
puts "iae-eco: added [llength $added] cells, removed [llength $removed], resized [llength $resized], [dict size $touched] nets to route again"
foreach item $added { puts "iae-eco:   added $item" }
foreach item $resized { puts "iae-eco:   resized $item" }

# Destroy the wires of every touched net, and write the placed database for routing
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out_results/iae_congestion.rpt
write_db $out_results/6_0_eco.odb
file delete -force $out_results/eco_route_retry.txt
set file [open $out_results/eco_fillers.txt w]
puts $file $fillers
close $file
file copy -force $start_results/6_1_fill.sdc $out_results/6_1_fill.sdc
file copy -force $start_results/5_route.sdc $out_results/5_route.sdc
puts "iae-eco: wrote $out_results/6_0_eco.odb"
