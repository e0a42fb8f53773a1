# Mojarra-DCE timing repair after the clock tree

# Return the leaf nets of the tree that grew from a clock net
proc leaf_nets {block root} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*_$root" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend leaves [list $inst [$iterm getNet]] }
      }
    }
  }
  return $leaves
}

# Hang each macro clock pin on the nearest leaf of its register tree
set block [ord::get_db_block]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [leaf_nets $block $net_name] {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    set best [$block findNet $net_name]
    puts "post_cts: $inst_name/$pin back on $net_name, which has no leaf buffer"
  } else {
    puts [format "post_cts: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  $iterm connect $best
}

# Read the SDC again so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(MOJARRA_FUNC_SDC)
estimate_parasitics -placement

# Repair setup and hold on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
