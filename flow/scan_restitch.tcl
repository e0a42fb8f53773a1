# Mojarra-DCE scan chains by clock leaf

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(MOJARRA_SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

# Return the net above a clock net, through the cell that drives it
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
    utl::error FLW 941 "Clock cell [$inst getName] has no input net"
  }
  return ""
}

# Return the parent of a leaf net, above its clock delay buffers
proc leaf_parent {net} {
  set parent [parent_net $net]
  while {$parent ne ""} {
    set driver ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {![string match clkdelay_* $driver]} break
    set parent [parent_net $parent]
  }
  return $parent
}

# Return a list of items ordered by nearest neighbour from a start point
proc nearest_order {items x y} {
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered $item
    lassign $item - x y
  }
  return $ordered
}

# Find every scan flop's leaf and the path from its leaf up to the clock pin
set ::children [dict create]
set ::leaf_flops [dict create]
set root_of [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend ::leaf_flops $leaf [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr flop_count
  if {[dict exists $root_of $leaf]} continue
  set net $leaf
  set path {}
  while {$net ne ""} {
    if {[llength $path] > 64} { utl::error FLW 942 "Clock path above [$leaf getName] does not end" }
    lappend path $net
    set net [parent_net $net]
  }
  set root [lindex $path end]
  dict set root_of $leaf [$root getName]
  for {set k 0} {$k < [llength $path] - 1} {incr k} {
    set child [lindex $path $k]
    set parent [lindex $path [expr {$k + 1}]]
    if {![dict exists $::children $parent] || [lsearch -exact [dict get $::children $parent] $child] < 0} {
      dict lappend ::children $parent $child
    }
  }
}
puts "scan_restitch: $flop_count scan flops on [dict size $::leaf_flops] clock leaves"

# Find the centre of the flops below each clock net
proc net_centre {net} {
  if {[info exists ::centre_of($net)]} { return $::centre_of($net) }
  set sx 0.0
  set sy 0.0
  set count 0
  if {[dict exists $::leaf_flops $net]} {
    foreach item [dict get $::leaf_flops $net] {
      set sx [expr {$sx + [lindex $item 1]}]
      set sy [expr {$sy + [lindex $item 2]}]
      incr count
    }
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      lassign [net_centre $child] cx cy weight
      set sx [expr {$sx + $cx * $weight}]
      set sy [expr {$sy + $cy * $weight}]
      incr count $weight
    }
  }
  set ::centre_of($net) [list [expr {$sx / max(1, $count)}] [expr {$sy / max(1, $count)}] $count]
  return $::centre_of($net)
}

# Walk the tree depth first, nearest branch next, and list its flops in that order
# A net's own flops come first, ordered from the point where the walk arrives.
proc walk {net x y} {
  set order {}
  if {[dict exists $::leaf_flops $net]} {
    foreach item [nearest_order [dict get $::leaf_flops $net] $x $y] {
      lappend order [lindex $item 0]
      lassign $item - x y
    }
  }
  if {[dict exists $::children $net]} {
    set pending {}
    foreach child [dict get $::children $net] {
      lassign [net_centre $child] cx cy
      lappend pending [list $child $cx $cy]
    }
    while {[llength $pending]} {
      set next [lindex [nearest_order $pending $x $y] 0]
      set pending [lsearch -all -inline -not -exact $pending $next]
      lassign [walk [lindex $next 0] $x $y] below x y
      set order [concat $order $below]
    }
  }
  return [list $order $x $y]
}

# Order each clock's flops along its tree
set core_net [$block findNet core_clk]
set mgmt_net [$block findNet mgmt_clk]
foreach root [dict values $root_of] {
  if {$root ni {core_clk mgmt_clk}} { utl::error FLW 943 "Scan flops clocked from $root" }
}
set core_flops [lindex [walk $core_net 0.0 0.0] 0]
set mgmt_flops {}
if {[dict exists $::children $mgmt_net] || [dict exists $::leaf_flops $mgmt_net]} {
  set mgmt_flops [lindex [walk $mgmt_net 0.0 0.0] 0]
}
if {[llength $core_flops] + [llength $mgmt_flops] != $flop_count} {
  utl::error FLW 944 "The tree walk found [expr {[llength $core_flops] + [llength $mgmt_flops]}] of $flop_count scan flops"
}
puts "scan_restitch: [llength $core_flops] flops on core_clk, [llength $mgmt_flops] on mgmt_clk"

# Read the chain heads from the chain list of the placement stage
set heads {}
set file [open $chain_path]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line - k]} {
    gets $file line
    set first [$block findInst [lindex [split [string trim $line] " "] 0]]
    if {$first eq "NULL"} { utl::error FLW 945 "First element of chain $k not found: $line" }
    set head [[$first findITerm SI] getNet]
    if {$head eq "NULL"} { utl::error FLW 946 "Chain $k has no scan input net" }
    lappend heads $head
  }
}
close $file
if {[llength $heads] != $chain_count} { utl::error FLW 947 "Chain list has [llength $heads] chains" }

# Give every chain the same length within one flop
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
}

# Put the mgmt_clk flops into the chain at the core flop nearest their centre, away from its ends
set host -1
if {[llength $mgmt_flops]} {
  lassign [net_centre $mgmt_net] cx cy
  set best 1e30
  set index 0
  foreach inst $core_flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x / double($dbu) - $cx) + abs($y / double($dbu) - $cy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set start 0
  for {set k 0} {$k < $chain_count} {incr k} {
    if {$nearest < $start + [lindex $lengths $k] || $k == $chain_count - 1} {
      set host $k
      break
    }
    incr start [lindex $lengths $k]
  }
}

# Cut the core order into chains
set chains {}
set position 0
for {set k 0} {$k < $chain_count} {incr k} {
  set core_length [lindex $lengths $k]
  if {$k == $host} { set core_length [expr {$core_length - [llength $mgmt_flops]}] }
  set chain {}
  foreach inst [lrange $core_flops $position [expr {$position + $core_length - 1}]] {
    lappend chain [list $inst core_clk]
  }
  incr position $core_length
  if {$k == $host} {
    set insert_at [expr {max(1, min([llength $chain] - 1, $nearest - ($position - $core_length)))}]
    set middle {}
    foreach inst $mgmt_flops { lappend middle [list $inst mgmt_clk] }
    set chain [concat [lrange $chain 0 [expr {$insert_at - 1}]] $middle [lrange $chain $insert_at end]]
  }
  lappend chains $chain
}

# Keep synchronizer flops off both ends of every chain
# The nearest flop of the same clock that is no synchronizer takes the end's place.
proc is_sync {item} { return [string match -nocase *sync* [[lindex $item 0] getName]] }
set fixed_chains {}
foreach chain $chains {
  foreach end {first last} {
    set n [llength $chain]
    set at [expr {$end eq "first" ? 0 : $n - 1}]
    if {![is_sync [lindex $chain $at]]} continue
    for {set step 1} {$step < $n} {incr step} {
      set other [expr {$end eq "first" ? $step : $n - 1 - $step}]
      set candidate [lindex $chain $other]
      if {![is_sync $candidate] && [lindex $candidate 1] eq [lindex $chain $at 1]} {
        set moved [lindex $chain $at]
        lset chain $at $candidate
        lset chain $other $moved
        break
      }
    }
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# Remove the old lock-up latches and free every scan input
set latches 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} continue
  set q_net [[$inst findITerm Q] getNet]
  odb::dbInst_destroy $inst
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] { $iterm disconnect }
    odb::dbNet_destroy $q_net
  }
  incr latches
}
foreach chain $chains {
  foreach item $chain { [[lindex $item 0] findITerm SI] disconnect }
}
puts "scan_restitch: removed $latches lock-up latches"

# Stitch each chain, with a lock-up latch wherever the clock changes
set report {}
set latch_count 0
set classes [dict create same_leaf 0 sibling_leaves 0 other 0]
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous_net [lindex $heads $k]
  set previous ""
  set names {}
  foreach item $chain {
    lassign $item inst domain
    if {$previous ne ""} {
      set launch [lindex $previous 0]
      set launch_leaf [[$launch findITerm CLK] getNet]
      set capture_leaf [[$inst findITerm CLK] getNet]
      if {$launch_leaf eq $capture_leaf} {
        dict incr classes same_leaf
      } elseif {[leaf_parent $launch_leaf] eq [leaf_parent $capture_leaf]} {
        dict incr classes sibling_leaves
      } else {
        dict incr classes other
      }
    }
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$latch_count"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${latch_count}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $launch_leaf
      [$latch findITerm Q] connect $latch_net
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend names "[$latch getName] lockup [lindex $previous 1]"
      set previous_net $latch_net
      incr latch_count
    }
    [$inst findITerm SI] connect $previous_net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous_net [$qn getNet]
    set previous $item
    lappend names "[$inst getName] flop $domain"
  }

  # Move the scan_out buffer to the new last flop
  set buffer [$block findInst "scan_out_buffer_$k"]
  if {$buffer eq "NULL"} { utl::error FLW 948 "scan_out_buffer_$k not found" }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $previous_net
  lassign [[lindex $previous 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend report [list $k [llength $chain] $names]
}

# Remove buffers left driving nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
      odb::dbNet_destroy $input_net
    }
    incr removed
    set again 1
  }
}
global_connect
puts "scan_restitch: removed $removed buffers that drove nothing"

# Write the chain list
set out [open $chain_path w]
puts $out "# Mojarra-DCE scan chains, written by flow/scan_restitch.tcl"
puts $out "# chain scan_in scan_out flops; then one line per element in shift order"
set shortest $flop_count
set longest 0
foreach entry $report {
  lassign $entry k length names
  set shortest [expr {min($shortest, $length)}]
  set longest [expr {max($longest, $length)}]
  puts $out "chain $k scan_in\[$k\] scan_out\[$k\] $length"
  foreach name $names { puts $out "  $name" }
}
close $out
puts "scan_restitch: $chain_count chains of $shortest to $longest flops, $latch_count lock-up latches, list in $chain_path"
puts "scan_restitch: hops [dict get $classes same_leaf] in one leaf, [dict get $classes sibling_leaves] between sibling leaves, [dict get $classes other] others"
