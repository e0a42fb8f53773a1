# Mojarra-DCE scan census

# Check the inputs
foreach name {CENSUS_ODB CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 951 "$name is not set" }
}
set database $::env(CENSUS_ODB)
set report_path $::env(CENSUS_OUT)
file delete -force $report_path
if {![file readable $database]} { utl::error FLW 952 "Cannot read database $database" }

# Read the database
puts "scan_census: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { utl::error FLW 952 "Database $database holds no block" }

# Print a report line and keep it for the file
set lines {}
proc report {line} {
  puts "scan_census: $line"
  lappend ::lines "scan_census: $line"
}

# Return the driver of a net as {pin iterm} or {port bterm}; a net without exactly one fails
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [list port $bterm] }
  }
  if {[llength $drivers] != 1} { utl::error FLW 953 "Net [$net getName] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

# Return counts as "key count" items, largest first
proc count_list {counts} {
  set items {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { lappend items "$key $count" }
  return [join $items {, }]
}

# Return the net on an instance pin, failing when it is unconnected
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 954 "Pin [$inst getName]/$pin is missing or unconnected"
  }
  return [$iterm getNet]
}

# Name the kind of a scan element, and spot buffers and hold buffers
proc element_type {inst} {
  if {[string match scan_lockup_* [$inst getName]]} { return "lock-up" }
  if {[string match SDF* [[$inst getMaster] getName]]} { return "flop" }
  return "other storage"
}
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }
proc is_hold {inst} { return [string match hold* [$inst getName]] }

# Follow a scan input back through buffers to what launches it
# Returns the kind (storage, port or logic), the launching object and the hold buffers passed.
proc launcher {inst pin} {
  set holds {}
  for {set step 0} {$step < 1000} {incr step} {
    lassign [net_driver [pin_net $inst $pin]] kind driver
    if {$kind eq "port"} { return [list port $driver $holds] }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      set kind [expr {[regexp {^(SDF|DFF|DLL|DHL)} [[$inst getMaster] getName]] ? "storage" : "logic"}]
      return [list $kind $inst $holds]
    }
    if {[is_hold $inst]} { lappend holds $inst }
    set pin A
  }
  utl::error FLW 955 "Scan input of [$inst getName] runs through a buffer loop"
}

# Return the net above a leaf net, past its leaf buffer and the balance delay buffers
# A net not driven by a leaf buffer has no parent, so its hops count as other.
proc leaf_parent {net} {
  global parent_of
  set name [$net getName]
  if {[info exists parent_of($name)]} { return $parent_of($name) }
  set parent ""
  lassign [net_driver $net] kind driver
  if {$kind eq "pin" && [string match clkleaf_* [[$driver getInst] getName]]} {
    set parent [pin_net [$driver getInst] A]
    while 1 {
      lassign [net_driver $parent] kind driver
      if {$kind ne "pin" || ![string match clkdelay_* [[$driver getInst] getName]]} break
      set parent [pin_net [$driver getInst] A]
    }
    set parent [$parent getName]
  }
  set parent_of($name) $parent
  return $parent
}

# Name the class of a pin that a hold buffer or its chain drives
proc sink_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    regsub {\[[0-9]+\]$} $pin {} pin
    return "macro_$pin"
  }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return lockup_d }
  if {[string match SDF* $master_name] && $pin eq "SI"} { return scan_si }
  if {[regexp {^(SDF|DFF)} $master_name] && $pin eq "D"} { return flop_d }
  if {[string match ICG* $master_name] && $pin eq "ENA"} { return gate_enable }
  if {[is_hold $inst]} { return hold }
  if {[string match INV* $master_name]} { return inverter }
  if {[is_buffer $inst]} { return buffer }
  return "other_[short_master $inst]/$pin"
}

# Return a class without its pin detail
proc class_group {class} { return [regsub {^(macro|other)_.*} $class {\1}] }

# Return a master name without its library suffix
proc short_master {inst} { return [regsub {_ASAP7_75t_S?L$} [[$inst getMaster] getName] {}] }

# Return the input pins and output ports on a net
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { lappend sinks [list port $bterm] }
  }
  return $sinks
}

# Return the final pin classes below a cell, through buffers, hold buffers and inverters
# The list has one entry per final pin; a dangling output gives "unconnected".
proc chain_ends {inst} {
  set ends {}
  set queue [list $inst]
  set visited [dict create $inst 1]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [[$cell findITerm Y] getNet]
    set sinks [expr {$net eq "NULL" ? {} : [net_sinks $net]}]
    if {![llength $sinks]} { lappend ends unconnected }
    foreach sink $sinks {
      lassign $sink kind object
      if {$kind eq "port"} {
        lappend ends port
        continue
      }
      set next [$object getInst]
      if {[is_buffer $next] || [string match INV* [[$next getMaster] getName]]} {
        if {[dict exists $visited $next]} { utl::error FLW 956 "Buffer loop through [$next getName]" }
        dict set visited $next 1
        lappend queue $next
        continue
      }
      lappend ends [sink_class $object]
    }
  }
  return $ends
}

# Collect the scan flops, lock-up latches and hold buffers
set captures {}
set flop_masters [dict create]
set latch_count 0
set clock_nets [dict create]
set hold_buffers {}
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend captures [list $inst SI]
    dict incr flop_masters $master_name
    dict set clock_nets [[pin_net $inst CLK] getName] 1
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    if {![string match DLL* $master_name]} { utl::error FLW 957 "[$inst getName] is a $master_name, not a latch" }
    lappend captures [list $inst D]
    incr latch_count
  }
  if {[is_hold $inst]} {
    lappend hold_buffers $inst
    dict incr hold_masters $master_name
  }
}
set flop_count [expr {[llength $captures] - $latch_count}]
if {$flop_count == 0} { utl::error FLW 958 "Database $database has no scan flops (SDF*)" }
set parents [lsort -unique [lmap net [dict keys $clock_nets] {leaf_parent [$block findNet $net]}]]
puts "scan_census: $flop_count scan flops, $latch_count lock-up latches, [llength $hold_buffers] hold buffers"

# Report the totals
report "database $database"
report "scan flops $flop_count ([count_list $flop_masters]), lock-up latches $latch_count"
report "clock nets on scan flops [dict size $clock_nets], with [llength [lsearch -all -inline -not $parents {}]] distinct parents"
report "hold buffers [llength $hold_buffers] ([count_list $hold_masters])"

# Trace every scan input and class its hop by the two clock nets
# A port launches the first element of a chain, and logic would mean a broken chain.
set hop_classes {same_leaf sibling_leaves other from_port from_logic}
foreach class $hop_classes {
  dict set hops $class 0
  dict set buffered_hops $class 0
  dict set hop_holds $class 0
}
set scan_holds [dict create]
set hop_ends [dict create]
set logic_launchers {}
puts "scan_census: tracing [llength $captures] scan inputs"
foreach capture $captures {
  lassign $capture inst pin
  lassign [launcher $inst $pin] kind source holds
  if {$kind eq "port"} {
    set class from_port
  } elseif {$kind eq "logic"} {
    set class from_logic
    lappend logic_launchers "[$source getName] -> [$inst getName]"
  } else {
    set launch_net [pin_net $source CLK]
    set capture_net [pin_net $inst CLK]
    set launch_parent [leaf_parent $launch_net]
    if {$launch_net eq $capture_net} {
      set class same_leaf
    } elseif {$launch_parent ne "" && $launch_parent eq [leaf_parent $capture_net]} {
      set class sibling_leaves
    } else {
      set class other
    }
  }
  set launch_type [expr {$kind eq "storage" ? [element_type $source] : $kind}]
  dict incr hop_ends "$launch_type to [element_type $inst]"
  dict incr hops $class
  if {[llength $holds]} { dict incr buffered_hops $class }
  dict incr hop_holds $class [llength $holds]
  foreach hold $holds { dict set scan_holds $hold 1 }
}
report "hops [llength $captures] (scan flop SI pins and lock-up latch D pins)"
report "hops by ends: [count_list $hop_ends]"
foreach class $hop_classes {
  report [format "hops %s %d (hold-buffered %d, hold buffers %d)" $class \
    [dict get $hops $class] [dict get $buffered_hops $class] [dict get $hop_holds $class]]
}
foreach line [lrange $logic_launchers 0 9] { report "  launched by logic $line" }
report "hold buffers on scan hops [dict size $scan_holds]"

# Class each hold buffer by the pins it drives and by where its chain ends
# A buffer with two sinks of different classes counts in both, so the direct counts can
# add up to more than the buffers.
set direct_classes {scan_si lockup_d inverter flop_d macro buffer hold gate_enable port other unconnected}
set final_classes {scan_si lockup_d flop_d macro gate_enable port other unconnected}
set direct_buffers [dict create]
set direct_pins [dict create]
set direct_detail [dict create]
set inverter_next [dict create]
set inverter_masters [dict create]
set cross [dict create]
set ends_of [dict create]
puts "scan_census: tracing [llength $hold_buffers] hold buffers forward"
foreach hold $hold_buffers {
  set net [[$hold findITerm Y] getNet]
  set sinks [expr {$net eq "NULL" ? {} : [net_sinks $net]}]
  set direct {}
  set next {}
  if {![llength $sinks]} {
    lappend direct unconnected
    dict incr direct_pins unconnected 0
  }
  foreach sink $sinks {
    lassign $sink kind object
    set class [expr {$kind eq "port" ? "port" : [sink_class $object]}]
    if {[class_group $class] ne $class} { dict incr direct_detail $class }
    set class [class_group $class]
    dict incr direct_pins $class
    lappend direct $class

    # Note what the inverters drive in turn
    if {$class ne "inverter"} continue
    dict incr inverter_masters [[[$object getInst] getMaster] getName]
    set inverter_net [[[$object getInst] findITerm Y] getNet]
    foreach after [expr {$inverter_net eq "NULL" ? {} : [net_sinks $inverter_net]}] {
      lassign $after kind pin
      if {$kind eq "port"} {
        lappend next port
      } elseif {[[[$pin getInst] getMaster] isBlock]} {
        lappend next macro
      } else {
        lappend next [short_master [$pin getInst]]
      }
    }
  }
  foreach item [lsort -unique $next] { dict incr inverter_next $item }
  dict set ends_of $hold [chain_ends $hold]
  set ends [lsort -unique [lmap end [dict get $ends_of $hold] {class_group $end}]]
  foreach class [lsort -unique $direct] {
    dict incr direct_buffers $class
    foreach end $ends { dict incr cross "$class $end" }
  }
}
foreach class $direct_classes {
  dict incr direct_buffers $class 0
  dict incr direct_pins $class 0
  set ends {}
  foreach end $final_classes {
    if {[dict exists $cross "$class $end"]} { lappend ends "$end [dict get $cross "$class $end"]" }
  }
  report [format "hold drives %s %d buffers, %d pins (their chains reach %s)" $class \
    [dict get $direct_buffers $class] [dict get $direct_pins $class] [expr {[llength $ends] ? [join $ends {, }] : "nothing"}]]
  if {$class eq "inverter"} {
    report "  inverters [count_list $inverter_masters]"
    report "  buffers whose inverter drives [count_list $inverter_next]"
  }
}
report "  direct pins [count_list $direct_detail]"

# Count each chain once, from its head: a hold buffer with no hold buffer above it
# through buffers and inverters
set heads {}
foreach hold $hold_buffers {
  set head 1
  set cell $hold
  for {set step 0} {$step < 1000} {incr step} {
    lassign [net_driver [pin_net $cell A]] kind driver
    if {$kind eq "port"} break
    set cell [$driver getInst]
    if {![is_buffer $cell] && ![string match INV* [[$cell getMaster] getName]]} break
    if {[is_hold $cell]} {
      set head 0
      break
    }
  }
  if {$head} { lappend heads $hold }
}
set head_counts [dict create]
set end_counts [dict create]
set mixed 0
foreach head $heads {
  set classes {}
  foreach end [dict get $ends_of $head] {
    dict incr end_counts $end
    lappend classes [class_group $end]
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] > 1} { incr mixed }
  foreach class $classes { dict incr head_counts $class }
}
report "hold chains: a head is a hold buffer with no hold buffer above it through buffers and inverters,"
report "  and it counts once in each class of final pin that its chain reaches"
report "hold chains [llength $heads] heads, [expr {[llength $hold_buffers] - [llength $heads]}] hold buffers below a head, $mixed heads reach more than one class"
foreach class $final_classes {
  dict incr head_counts $class 0
  set pins 0
  dict for {end count} $end_counts {
    if {[class_group $end] eq $class} { incr pins $count }
  }
  report [format "hold chains end on %s %d heads, %d pins" $class [dict get $head_counts $class] $pins]
}
foreach group {macro other} {
  set details [dict filter $end_counts key ${group}_*]
  if {[dict size $details]} { report "  final pins [count_list $details]" }
}

# Write the report
set out [open $report_path w]
puts $out [join $lines "\n"]
close $out
puts "scan_census: report in $report_path"
