# Mojarra-DCE clock balance

# Delay leaves that arrive far ahead of the latest leaf of their clock
# Arrivals are read with placement parasitics, the slow corner binding. A leaf more
# than the window ahead of the latest one gets a chain of BUFx2 in front of it,
# below its gate, so that it toggles only with its bank (an ungated leaf's chain is
# behind its twin), and lands about half the window ahead.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set ::balance_window 50e-12
set ::balance_step 30e-12
set ::balance_chain_max 6

# Return the mean sink arrival of each leaf by clock
proc leaf_arrivals {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match clkleaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set total 0.0
    set count 0
    set clock ""
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      set total [expr {$total + $arrival}]
      incr count
      if {$clock eq ""} { set clock [get_full_name [lindex [get_property $pin clocks] 0]] }
    }
    if {$count == 0} continue
    dict set found $clock [$inst getName] [expr {$total / $count * 1e-12}]
  }
  return $found
}

# Print the spread of the leaf arrivals
proc report_spread {arrivals label} {
  dict for {clock leaves} $arrivals {
    set values [lsort -real [dict values $leaves]]
    puts [format "clock_balance: %s %s %d leaves from %.1f to %.1f ps" $label $clock [llength $values] \
            [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}]]
  }
}

estimate_parasitics -placement
set arrivals [leaf_arrivals $block]
report_spread $arrivals "before"

# Put a chain in front of each early leaf
set inserted 0
dict for {clock leaves} $arrivals {
  set target [tcl::mathfunc::max {*}[dict values $leaves]]
  dict for {name arrival} $leaves {
    set early [expr {$target - $arrival}]
    if {$early < $::balance_window} continue
    set count [expr {min($::balance_chain_max, int(round(($early - $::balance_window / 2) / $::balance_step)))}]
    if {$count == 0} continue
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set net [$input getNet]
    lassign [$leaf getLocation] x y
    $input disconnect
    for {set k 0} {$k < $count} {incr k} {
      set cell [odb::dbInst_create $block $delay_master "clkdelay_${name}_$k"]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block "clkdelay_${name}_${k}_clk"]
      $net setSigType CLOCK
      [$cell findITerm Y] connect $net
      incr inserted
    }
    $input connect $net
  }
}
global_connect
puts "clock_balance: $inserted delay buffers"

estimate_parasitics -placement
report_spread [leaf_arrivals $block] "after"
