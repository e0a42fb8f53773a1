# Mojarra-DCE clock leaves

# Every register takes its clock through one gate-level cell, one branch buffer and
# one leaf buffer. A gated bank has its clock gate at the gate level, an ungated
# bank a buffer in its place (its twin), so that gated and ungated registers sit at
# one depth and the tree builder builds only the trunk above the gate level. Nothing
# below a clock gate toggles while the gate is closed.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster limits
# A BUFx8 leaf with 16 flops (8 fF of pins) over 20 um keeps its clock pins near
# 30 ps of slew at TT, half the 60 ps limit. A BUFx12 branch drives the leaves
# within 50 um. A bank whose branches spread over more than 100 um gets a copy of
# its gate for each part, since one gate's wires across the block arrived 60 ps late.
set ::leaf_sinks 16
set ::leaf_diameter [expr {round(20.0 * $dbu)}]
set ::branch_diameter [expr {round(70.0 * $dbu)}]
set ::twin_diameter [expr {round(100.0 * $dbu)}]
set ::gate_diameter [expr {round(100.0 * $dbu)}]
set ::leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set ::branch_master [$db findMaster BUFx12_ASAP7_75t_L]
set ::twin_master [$db findMaster BUFx4f_ASAP7_75t_L]
set ::gate_master [$db findMaster ICGx5_ASAP7_75t_L]

# Split items by halves along the longer side until each part is small enough
proc split_items {items max_count max_diameter} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && $width + $height <= $max_diameter} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_diameter] \
                 [split_items [lrange $sorted $half end] $max_count $max_diameter]]
}

# Return the middle of the bounding box of a group of items
proc middle {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

# Return the centre of a group of items
proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {int($x / [llength $items])}] [expr {int($y / [llength $items])}]]
}

# Drive a group of items (input pins) from a new cell at their centre
# Returns the new cell's input pin as an item, not yet connected.
proc add_driver {master items name} {
  set block [ord::get_db_block]
  lassign [centre $items] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  return [list [$inst findITerm A] $x $y]
}

# Return the input pins of a net with their locations
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {int($x)}] [expr {int($y)}]]
  }
  return $sinks
}

# Build leaves and branches over sinks; returns the branch input pins
proc add_levels {sinks prefix} {
  set leaves {}
  foreach group [split_items $sinks $::leaf_sinks $::leaf_diameter] {
    lappend leaves [add_driver $::leaf_master $group [format "clkleaf_%s_%d" $prefix [llength $leaves]]]
  }
  set branches {}
  foreach group [split_items $leaves 1000000 $::branch_diameter] {
    lappend branches [add_driver $::branch_master $group [format "clkbranch_%s_%d" $prefix [llength $branches]]]
  }
  incr ::leaf_count [llength $leaves]
  incr ::branch_count [llength $branches]
  return $branches
}

set ::leaf_count 0
set ::branch_count 0
set ::copy_count 0
set gate_count 0
set twin_count 0
foreach root_name {core_clk mgmt_clk} {
  set root [$block findNet $root_name]
  set gates {}
  set ungated {}
  foreach sink [net_sinks $root] {
    set inst [[lindex $sink 0] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } else {
      lappend ungated $sink
    }
  }

  # Give each gate its levels, copy it for far parts of its bank, and place each copy with its part
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set branches [add_levels [net_sinks $gated_net] "g$gate_count"]
    $gate swapMaster $::gate_master
    set parts [split_items $branches 1000000 $::gate_diameter]
    set copy 0
    foreach part $parts {
      if {$copy == 0} {
        set driver $gate
        set net $gated_net
      } else {
        set driver [odb::dbInst_create $block $::gate_master "[$gate getName]_copy$copy"]
        set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} { [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        [$driver findITerm GCLK] connect $net
        incr ::copy_count
      }
      foreach branch $part { [lindex $branch 0] connect $net }
      lassign [middle $part] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      incr copy
    }
    incr gate_count
  }

  # Put ungated sinks behind twins
  set branches [add_levels $ungated "t$twin_count"]
  foreach group [split_items $branches 1000000 $::twin_diameter] {
    set twin [add_driver $::twin_master $group [format "clktwin_%s_%d" $root_name $twin_count]]
    [lindex $twin 0] connect $root
    incr twin_count
  }
  puts "clock_leaves: $root_name has [llength $gates] gates and [llength $ungated] ungated sinks"
}
puts "clock_leaves: $gate_count gates with $::copy_count copies, $twin_count twins, $::branch_count branches, $::leaf_count leaves"
global_connect
