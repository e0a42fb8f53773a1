# Mojarra-DCE scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(MOJARRA_SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Return the clock port that drives a net, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
  set source ""
  foreach bterm [$net getBTerms] { set source [$bterm getName] }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

# Return a port's net, creating one if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 931 "Port $name is missing" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# Collect the scan flops with their clock domain and place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_source $clock_net]
  if {$domain eq ""} { utl::error FLW 932 "No clock port found for [$inst getName]" }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set total [llength $flops]
if {$total < $chain_count} { utl::error FLW 933 "Only $total scan flops" }

# Order flops along a serpentine of 5 um columns
proc serpentine {items} {
  set keyed {}
  foreach item $items {
    lassign $item inst domain x y
    set column [expr {int($x / 5.0)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
set core_flops [serpentine [lsearch -all -inline -index 1 $flops core_clk]]
set other_flops [serpentine [lsearch -all -inline -not -index 1 $flops core_clk]]
puts "scan_stitch: $total scan flops, [llength $core_flops] on core_clk, [llength $other_flops] on other clocks"

# Give every chain the same length within one flop
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend lengths [expr {$total / $chain_count + ($k < $total % $chain_count ? 1 : 0)}]
}

# Insert the other domain's flops into the chain nearest their centre, away from its ends
set host -1
set insert_at 0
if {[llength $other_flops]} {
  set cx 0.0
  set cy 0.0
  foreach item $other_flops {
    set cx [expr {$cx + [lindex $item 2]}]
    set cy [expr {$cy + [lindex $item 3]}]
  }
  set cx [expr {$cx / [llength $other_flops]}]
  set cy [expr {$cy / [llength $other_flops]}]
  set best 1e30
  set index 0
  foreach item $core_flops {
    set distance [expr {abs([lindex $item 2] - $cx) + abs([lindex $item 3] - $cy)}]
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

# Cut the core serpentine into chains
set chains {}
set position 0
for {set k 0} {$k < $chain_count} {incr k} {
  set core_length [lindex $lengths $k]
  if {$k == $host} { set core_length [expr {$core_length - [llength $other_flops]}] }
  set chain [lrange $core_flops $position [expr {$position + $core_length - 1}]]
  incr position $core_length
  if {$k == $host} {
    set insert_at [expr {max(1, min([llength $chain] - 1, $nearest - ($position - $core_length)))}]
    set chain [concat [lrange $chain 0 [expr {$insert_at - 1}]] $other_flops [lrange $chain $insert_at end]]
  }
  lappend chains $chain
}

# Keep synchronizer flops off both ends of every chain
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

# Stitch each chain, with a lock-up latch wherever the clock domain changes
set report {}
set latch_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous_net [port_net $block "scan_in\[$k\]"]
  set previous ""
  set names {}
  foreach item $chain {
    lassign $item inst domain
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$latch_count"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${latch_count}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend names "[$latch getName] lockup [lindex $previous 1]"
      set previous_net $latch_net
      incr latch_count
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    }
    set previous_net [$qn getNet]
    set previous $item
    lappend names "[$inst getName] flop $domain"
  }

  # Drive scan_out through a buffer beside the last flop
  set out_port [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {[llength [$old_net getITerms]] == 0} { odb::dbNet_destroy $old_net }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_${k}_port"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $previous 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend report [list $k [llength $chain] $names]
}

# Write the chain list
set path $::env(RESULTS_DIR)/scan_chains.txt
set out [open $path w]
puts $out "# Mojarra-DCE scan chains, written by flow/scan_stitch.tcl"
puts $out "# chain scan_in scan_out flops; then one line per element in shift order"
set shortest $total
set longest 0
foreach entry $report {
  lassign $entry k length names
  set shortest [expr {min($shortest, $length)}]
  set longest [expr {max($longest, $length)}]
  puts $out "chain $k scan_in\[$k\] scan_out\[$k\] $length"
  foreach name $names { puts $out "  $name" }
}
close $out
puts "scan_stitch: $chain_count chains of $shortest to $longest flops, $latch_count lock-up latches, list in $path"
