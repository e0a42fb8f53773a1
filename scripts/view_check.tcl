# Mojarra-DCE hand-off view check

set step $::env(VIEW_STEP)
set handoff $::env(VIEW_HANDOFF_DIR)
set platform $::env(VIEW_PLATFORM)
set work $::env(VIEW_WORK)
set failures 0

# Tolerance on every timing arc, in ps
# The setup and hold values are scalars that the same timer wrote at an ideal
# edge on the port, and the block is timed here at the same edge, so they agree
# to the printed digits. Each clock-to-output table starts from the block's own
# arrival with nothing outside the port, and is held to it there. 2 ps stays
# under a quarter of the 8 ps hold uncertainty. At the top's load an output arc
# is also allowed the growth of its own wire, derived where it is compared.
set tolerance 2.0

# Print a failure and count it
proc failure {text} {
  incr ::failures
  puts "view_check: FAIL $text"
}

# Read the block's Liberty file line by line
# Returns {cell name, templates, pins}; pins maps a pin name to its direction
# and its timing groups. A line that fits none of the forms below, a group
# that the check does not know, or an unbalanced brace stops the check; a comment must fill its line.
proc read_block_liberty {path} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set known_groups {library lu_table_template type cell pin bus timing
    cell_rise cell_fall rise_transition fall_transition rise_constraint fall_constraint}
  set stack {}
  set cell ""
  set templates [dict create]
  set pins [dict create]
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq ""} continue
    # Skip a comment that fills its line, such as the generator's header
    if {[regexp {^/\*.*\*/$} $text]} continue

    # Close a group
    if {$text eq "\}"} {
      if {![llength $stack]} { error "$path line $number: closing brace outside any group" }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      switch [dict get $group kind] {
        pin {
          if {![dict exists $group direction]} { error "$path line $number: pin [dict get $group name] has no direction" }
          set capacitance [expr {[dict exists $group capacitance] ? [dict get $group capacitance] : 0.0}]
          dict set pins [dict get $group name] [dict create direction [dict get $group direction] \
            capacitance $capacitance timing [dict get $group timing]]
        }
        timing {
          set parent [lindex $stack end]
          if {[dict get $parent kind] ne "pin"} { error "$path line $number: timing group outside a pin" }
          dict lappend parent timing [dict remove $group kind name]
          lset stack end $parent
        }
        lu_table_template {
          dict set templates [dict get $group name] [dict remove $group kind name]
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          if {![dict exists $group values]} { error "$path line $number: table without values" }
          set parent [lindex $stack end]
          if {[dict get $parent kind] ne "timing"} { error "$path line $number: table outside a timing group" }
          dict set parent tables [dict get $group kind] [dict create template [dict get $group name] \
            index [expr {[dict exists $group index_1] ? [dict get $group index_1] : {}}] values [dict get $group values]]
          lset stack end $parent
        }
      }
      continue
    }

    # Open a group
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $text -> kind name]} {
      if {$kind ni $known_groups} { error "$path line $number: unknown group $kind" }
      if {$kind eq "cell"} {
        if {$cell ne ""} { error "$path line $number: second cell $name" }
        set cell $name
      }
      set group [dict create kind $kind name $name]
      if {$kind eq "pin"} { dict set group timing {} }
      if {$kind eq "timing"} { dict set group tables {} }
      lappend stack $group
      continue
    }

    # Take a complex attribute (index and values lists, units)
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> attribute argument]} {
      if {$attribute in {index_1 values}} {
        set numbers {}
        foreach item [split [string map {\" ""} $argument] ","] {
          set item [string trim $item]
          if {![string is double -strict $item]} { error "$path line $number: $item is not a number" }
          lappend numbers $item
        }
        if {![llength $stack]} { error "$path line $number: $attribute outside any group" }
        set group [lindex $stack end]
        dict set group $attribute $numbers
        lset stack end $group
      }
      continue
    }

    # Take a simple attribute
    if {[regexp {^(\w+)\s*:\s*"?([^;"]*?)"?\s*;?$} $text -> attribute value]} {
      if {[llength $stack] && $attribute in {direction capacitance related_pin timing_type variable_1}} {
        set group [lindex $stack end]
        dict set group $attribute $value
        lset stack end $group
      }
      continue
    }
    error "$path line $number: unparsed line: $text"
  }
  if {[llength $stack]} { error "$path: [llength $stack] groups not closed at the end of the file" }
  if {$cell eq ""} { error "$path: no cell" }
  return [list $cell $templates $pins]
}

# Linear interpolation in a one-dimensional table, extrapolating at the ends
proc interpolate {index values x} {
  set count [llength $index]
  if {$count != [llength $values] || $count < 2} { error "table of [llength $values] values on an index of $count points" }
  set segment [expr {$count - 2}]
  for {set i 0} {$i < $count - 1} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]]} { set segment $i; break }
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

if {$step eq "views"} {
  # Read the technology, the kit's cells and the block's abstract
  suppress_message ORD 2011
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $lef }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_lef $handoff/mojarra_dce.lef

  # Read both timing views into the tool
  read_liberty $handoff/mojarra_dce_slow.lib
  read_liberty $handoff/mojarra_dce_fast.lib

  # Link the hand-off netlist
  read_verilog $handoff/mojarra_dce.v
  link_design mojarra_dce
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
  }
  puts "view_check: netlist top mojarra_dce has [dict size $ports] ports and [llength [[ord::get_db_block] getInsts]] instances"
  if {[dict size $ports] == 0} { failure "the netlist's top module has no ports" }

  # Find the abstract
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster mojarra_dce]
    if {$found ne "NULL" && $found ne ""} { set master $found }
  }
  if {$master eq ""} {
    failure "no macro mojarra_dce in $handoff/mojarra_dce.lef"
    exit 1
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  puts [format "view_check: LEF macro mojarra_dce, class %s, %.3f x %.3f um" [$master getType] \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  if {[$master getType] ne "BLOCK"} { failure "the macro's class is [$master getType], not BLOCK" }

  # Read the planned edge and layer of every port group from the pin plan
  # A line that places pins in a form the check does not read stops it, so
  # that a change to the plan cannot pass unread.
  set plan_path $::env(VIEW_PIN_PLAN)
  set in [open $plan_path]
  set plan_lines [split [read $in] "\n"]
  close $in
  set groups [dict create]
  set plan {}
  set in_proc 0
  set number 0
  foreach line $plan_lines {
    incr number
    if {[regexp {^proc } $line]} { set in_proc 1 }
    if {$in_proc} {
      if {$line eq "\}"} { set in_proc 0 }
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[ports_by_pattern\s+\$block\s+\{([^\}]*)\}\]} $line -> variable patterns]} {
      dict set groups $variable $patterns
    } elseif {[regexp {^\s*spread_pins\s+\$(\w+)\s+(west|east|south|north)\s+(M\d)\s} $line -> variable edge layer]} {
      if {![dict exists $groups $variable]} { error "$plan_path line $number: spread_pins of an unknown group \$$variable" }
      lappend plan [list [dict get $groups $variable] $edge $layer]
    } elseif {[regexp {^\s*place_pin\s+-pin_name\s+(\S+)\s+-layer\s+(M\d)\s+-location\s+\[list\s+(\S+)\s+(\S+)\]} $line -> name layer x y]} {
      set edge [dict get {{$die_lx} west {$die_ux} east {$die_ly} south {$die_uy} north} \
        [expr {$x in {$die_lx $die_ux} ? $x : $y}]]
      lappend plan [list [list $name] $edge $layer]
    } elseif {[regexp {place_pin|spread_pins|place_pins} $line]} {
      error "$plan_path line $number: pin placement not understood: [string trim $line]"
    }
  }
  if {![llength $plan]} { error "$plan_path: no pin groups found" }
  foreach entry $plan {
    puts "view_check: pin plan puts {[lindex $entry 0]} on the [lindex $entry 1] edge on [lindex $entry 2]"
  }

  # Check every port against the abstract and the plan
  set by_edge [dict create]
  foreach name [lsort -dictionary [dict keys $ports]] {
    set direction [dict get $ports $name]
    set planned {}
    foreach entry $plan {
      foreach pattern [lindex $entry 0] {
        if {[string match $pattern $name]} { lappend planned [lrange $entry 1 2] }
      }
    }
    set planned [lsort -unique $planned]
    if {[llength $planned] != 1} {
      failure "port $name has [llength $planned] planned places in the pin plan ($planned)"
      continue
    }
    lassign [lindex $planned 0] planned_edge planned_layer

    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
      failure "port $name is not a pin of the LEF macro"
      continue
    }
    set lef_direction [string tolower [$mterm getIoType]]
    if {$lef_direction ne $direction} { failure "port $name is $direction in the netlist and $lef_direction in the LEF" }
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { failure "port $name has use [$mterm getSigType] in the LEF" }

    set boxes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr boxes
        set layer [$box getTechLayer]
        set layer_name [$layer getName]
        set edges {}
        if {[$box xMin] == 0} { lappend edges west }
        if {[$box xMax] == $width} { lappend edges east }
        if {[$box yMin] == 0} { lappend edges south }
        if {[$box yMax] == $height} { lappend edges north }
        set where [format "(%.3f %.3f) to (%.3f %.3f) um" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7} {
          failure "pin $name is on $layer_name, not a signal routing layer (M1 to M7)"
        }
        if {[llength $edges] != 1} {
          failure "pin $name at $where touches [expr {[llength $edges] ? [join $edges " and "] : "no"}] edge, planned $planned_edge"
        } elseif {[lindex $edges 0] ne $planned_edge} {
          failure "pin $name at $where is on the [lindex $edges 0] edge, planned $planned_edge"
        }
        if {$layer_name ne $planned_layer} { failure "pin $name is on $layer_name, planned $planned_layer" }
        dict lappend by_edge "$planned_edge $layer_name" $name
      }
    }
    if {$boxes == 0} { failure "pin $name has no shape in the LEF" }
  }
  dict for {key names} $by_edge {
    puts "view_check: [llength $names] pin shapes on the [lindex $key 0] edge on [lindex $key 1]"
  }

  # Check the supply pins
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[dict exists $ports $name]} continue
    set use [$mterm getSigType]
    if {$use ni {POWER GROUND}} {
      failure "LEF pin $name is not a port of the netlist"
      continue
    }
    lappend supplies $name
    set layers {}
    set straps {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        lappend straps [format "%.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
      }
    }
    set layers [lsort -unique $layers]
    if {$layers ne "M9"} { failure "supply pin $name is on {$layers}, not M9 alone" }
    puts "view_check: supply pin $name ([string tolower $use]) has [llength $straps] straps on {$layers} at x = [lsort -real $straps] um"
  }
  foreach use {POWER GROUND} {
    set count 0
    foreach name $supplies { if {[[$master findMTerm $name] getSigType] eq $use} { incr count } }
    if {$count == 0} { failure "the LEF has no [string tolower $use] pin" }
  }

  # Check the obstructions on the signal layers
  set blocked [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    dict lappend blocked [$layer getName] [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  for {set level 1} {$level <= 9} {incr level} {
    set layer "M$level"
    if {![dict exists $blocked $layer]} {
      if {$level <= 7} { failure "the LEF has no obstruction on $layer" }
      continue
    }
    set share [expr {100.0 * [tcl::mathop::+ {*}[dict get $blocked $layer]] / (double($width) * $height)}]
    puts [format "view_check: obstruction on %s covers %.1f%% of the outline" $layer $share]
  }

  # Check every port in both Liberty views
  foreach view {slow fast} {
    set path $handoff/mojarra_dce_$view.lib
    lassign [read_block_liberty $path] cell templates pins
    if {$cell ne "mojarra_dce"} { failure "$path describes cell $cell" }
    set missing 0
    foreach name [lsort -dictionary [dict keys $ports]] {
      if {![dict exists $pins $name]} {
        failure "port $name is missing from the $view Liberty view"
        incr missing
        continue
      }
      set lib_direction [dict get $pins $name direction]
      if {$lib_direction ne [dict get $ports $name]} {
        failure "port $name is [dict get $ports $name] in the netlist and $lib_direction in the $view Liberty view"
      }
    }
    set extra {}
    foreach name [dict keys $pins] {
      if {[dict exists $ports $name]} continue
      if {$name ni $supplies} {
        failure "Liberty pin $name of the $view view is not a port of the netlist"
      } else {
        lappend extra "$name ([dict get $pins $name direction])"
      }
    }
    set arcs 0
    set untimed {}
    dict for {name pin} $pins {
      incr arcs [llength [dict get $pin timing]]
      if {![llength [dict get $pin timing]] && $name ni $supplies} { lappend untimed $name }
    }
    puts "view_check: $view Liberty view: [dict size $pins] pins, [expr {[dict size $ports] - $missing}] of [dict size $ports] ports found, $arcs timing groups, supply pins as [join $extra ", "]"
    puts "view_check: $view Liberty view has no arc on [join [lsort -dictionary $untimed] " "]"
  }

  puts "view_check: views done with $failures failures"
  exit [expr {$failures ? 1 : 0}]
}

# Timing of one corner
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set view_path $handoff/mojarra_dce_$corner.lib
lassign [read_block_liberty $view_path] cell templates pins

# Read the kit's libraries of the corner
source $platform/liberty_suppressions.tcl
set libraries [concat \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_nldm_2*.lib*]] \
  [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_nldm_2*.lib*]] \
  $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
foreach library $libraries { read_liberty $library }
puts "view_check: $tag corner, [llength $libraries] Liberty files of the kit"

# Read the routed block and its parasitics
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitic annotation report not understood: $annotation"
}
if {$unannotated > 0} { failure "$unannotated drivers have no parasitics from $::env(VIEW_SPEF)" }
puts "view_check: parasitics from $::env(VIEW_SPEF), $unannotated drivers unannotated"

# Copy the constraints without their driving cells
# The Liberty views were written with an ideal edge on every port, clock ports
# included, so the block is timed the same way here. The top's own drivers are
# timed by the top against the pin capacitances of the view.
set in [open $::env(VIEW_SDC)]
set sdc_lines [split [read $in] "\n"]
close $in
set kept {}
set dropped 0
foreach line $sdc_lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc_copy $work/constraints_$corner.sdc
set out [open $sdc_copy w]
puts $out [join $kept "\n"]
close $out
set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "view_check: constraints $::env(VIEW_SDC), $dropped driving cell lines left out"

# Convert the timer's user time unit to ps
set ui_per_ps [sta::time_sta_ui 1e-12]
proc ps_of_seconds {seconds} { return [expr {[sta::time_sta_ui $seconds] / $::ui_per_ps}] }
proc ps_of_ui {value} { return [expr {$value / $::ui_per_ps}] }

# Find the clock defined on a clock port
proc port_clock {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} { return [get_name $clock] }
    }
  }
  error "no clock is defined on port $port"
}

# Setup or hold value of an input port against a rising clock edge
# The value is the one that a timing model gives: the data path from the port,
# less the clock latency at the capturing register, plus the register's own
# setup time (hold: the other way round), the largest over every endpoint.
proc input_check {port transition side clock} {
  set best ""
  foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
                 -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [$end is_output_delay]} continue
    set target [$end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} continue
    if {[[$end target_clk_edge] transition] ni {^ rise}} continue
    set points [get_property $end points]
    set data [ps_of_ui [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]]
    set latency [ps_of_seconds [$end target_clk_delay]]
    set margin [ps_of_seconds [$end margin]]
    set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$best eq "" || $value > $best} { set best $value }
  }
  return $best
}

# Latest arrival at an output port after a rising clock edge
# Returns the arrival and the delay of the port's own net, from the pin that
# drives it on the same path.
proc output_arrival {port transition clock} {
  set ends [find_timing_paths -rise_from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "" }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set wire [ps_of_ui [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points end-1] arrival]}]]
  return [list [expr {[ps_of_seconds [$end data_arrival_time]] - [ps_of_seconds [[sta::find_clock $clock] time rise]]}] $wire]
}

# Load outside an output port, in fF
proc outside_load {port} {
  return [expr {([sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max]) * 1e15}]
}

# Earliest or latest clock arrival over the clock's registers
proc clock_latency {clock side transition} {
  set best ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_${side}_$transition]
    if {![string is double -strict $arrival]} continue
    set arrival [ps_of_ui $arrival]
    if {$best eq "" || ($side eq "min" ? $arrival < $best : $arrival > $best)} { set best $arrival }
  }
  if {$best eq ""} { return "" }
  return [expr {$best - [ps_of_seconds [[sta::find_clock $clock] time $transition]]}]
}

# List every arc of the view with its value
set arcs {}
dict for {name pin} $pins {
  foreach timing [dict get $pin timing] {
    if {![dict exists $timing timing_type]} { error "$view_path: pin $name has a timing group without a type" }
    set type [dict get $timing timing_type]
    set related [expr {[dict exists $timing related_pin] ? [dict get $timing related_pin] : $name}]
    foreach {table transition} {cell_rise rise cell_fall fall rise_constraint rise fall_constraint fall} {
      if {![dict exists $timing tables $table]} continue
      set entry [dict get $timing tables $table]
      switch $type {
        setup_rising - hold_rising - min_clock_tree_path - max_clock_tree_path {
          if {[llength [dict get $entry values]] != 1} { error "$view_path: $type table of $name is not a scalar" }
        }
        rising_edge {
          set variable [dict get $templates [dict get $entry template] variable_1]
          if {$variable ne "total_output_net_capacitance"} { error "$view_path: $name table over $variable" }
        }
        default { error "$view_path: pin $name has a timing type $type that the check does not compare" }
      }
      lappend arcs [list $name $type $related $transition [dict get $entry index] [dict get $entry values]]
    }
  }
}
if {![llength $arcs]} { error "$view_path has no timing arcs" }
puts "view_check: $tag view $view_path has [llength $arcs] arcs"

# Time every arc in the block
proc time_arcs {arcs} {
  set results {}
  foreach arc $arcs {
    lassign $arc name type related transition index values
    set clock [port_clock $related]
    switch $type {
      setup_rising { set value [input_check $name $transition max $clock] }
      hold_rising { set value [input_check $name $transition min $clock] }
      rising_edge { set value [output_arrival $name $transition $clock] }
      min_clock_tree_path { set value [clock_latency $clock min $transition] }
      max_clock_tree_path { set value [clock_latency $clock max $transition] }
    }
    lappend results $value
  }
  return $results
}

# Time the block with the constraints' derates, then without them
# The hand-off model is written without derates, and the top applies its own to
# it, so an arc is held to the block's timing without derates. The derated
# figure is printed beside it.
set derated [time_arcs $arcs]
puts "view_check: $tag block timed with the constraints' derates"
unset_timing_derate
set nominal [time_arcs $arcs]
puts "view_check: $tag block timed without derates"

# Time the outputs again with nothing outside
# The views were written with no load on the outputs, so each clock-to-output
# table starts from the block's arrival there. The wires are read again, since
# a load set after the parasitics is timed wrongly until then.
set outside_top [dict create]
foreach arc $arcs {
  if {[lindex $arc 1] eq "rising_edge"} { dict set outside_top [lindex $arc 0] [outside_load [lindex $arc 0]] }
}
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)
set bare {}
foreach arc $arcs {
  lassign $arc name type related transition
  if {$type eq "rising_edge"} {
    lappend bare [output_arrival $name $transition [port_clock $related]]
  } else {
    lappend bare {}
  }
}
puts "view_check: $tag block outputs timed with nothing outside"

# Compare every arc with the view
set table [open $work/arcs_$corner.tsv w]
puts $table [join {corner port arc transition clock view_ps block_derated_ps block_without_derates_ps \
  outside_ff view_nothing_outside_ps block_nothing_outside_ps wire_growth_ps} "\t"]
set words {setup_rising setup hold_rising hold rising_edge "clock to output" min_clock_tree_path "earliest clock" max_clock_tree_path "latest clock"}
set worst_derated 0.0
set worst_nominal 0.0
set worst_bare 0.0
set worst_growth 0.0
set failed 0
foreach arc $arcs with_derates $derated without_derates $nominal bare_timing $bare {
  lassign $arc name type related transition index values
  set label "$tag [dict get $words $type] $name $transition at $related"
  if {$with_derates eq "" || $without_derates eq "" || ($type eq "rising_edge" && $bare_timing eq "")} {
    failure "$label: no path found in the block"
    incr failed
    continue
  }
  set low [expr {-$tolerance}]
  set high $tolerance
  set columns "\t\t\t\t"
  if {$type eq "rising_edge"} {
    lassign $without_derates without_derates wire_top
    set with_derates [lindex $with_derates 0]
    lassign $bare_timing bare_arrival wire_bare

    # Read an output table where a top timer would
    # A timer adds the view's own pin capacitance (the block's wire on the port)
    # to the load on the top's net, so the table is read at that sum.
    set capacitance [dict get $pins $name capacitance]
    set outside [dict get $outside_top $name]
    set load [expr {$capacitance + $outside}]
    set view_value [interpolate $index $values $load]
    set label [format "%s into %.2f fF (%.2f outside)" $label $load $outside]

    # Hold the table to the block with nothing outside
    set view_bare [interpolate $index $values [expr {$capacitance + [outside_load $name]}]]
    set off_bare [expr {$bare_arrival - $view_bare}]
    set worst_bare [expr {max($worst_bare, abs($off_bare))}]
    set extra [format "; with nothing outside: view %.2f ps, block %.2f ps (%+.2f)" $view_bare $bare_arrival $off_bare]

    # Allow the growth of the output's own wire
    # The table grows with the load as the driving cell's delay into a
    # capacitance on that cell's pin. In the block the outside load sits behind
    # the resistance of the net from the cell to the port, so the cell sees
    # less of it and slows by no more than the table says, while the net's own
    # delay grows. The block can therefore be later than the table by up to
    # that growth, measured here from the driving pin to the port between no
    # load and the top's load, but not earlier.
    set growth [expr {$wire_top - $wire_bare}]
    set worst_growth [expr {max($worst_growth, $growth)}]
    set high [expr {$tolerance + max(0.0, $growth)}]
    set columns [format "%.3f\t%.3f\t%.3f\t%.3f" $outside $view_bare $bare_arrival $growth]
  } else {
    set view_value [lindex $values 0]
  }
  set off_derated [expr {$with_derates - $view_value}]
  set off_nominal [expr {$without_derates - $view_value}]
  set worst_derated [expr {max($worst_derated, abs($off_derated))}]
  set worst_nominal [expr {max($worst_nominal, abs($off_nominal))}]
  set line [format "%s: view %.2f ps, block %.2f ps without derates (%+.2f), %.2f ps with derates (%+.2f)" \
    $label $view_value $without_derates $off_nominal $with_derates $off_derated]
  set problems {}
  if {$type eq "rising_edge"} {
    set line [format "%s, allowed %+.2f to %+.2f with the wire's growth of %.2f ps%s" $line $low $high $growth $extra]
    if {$off_nominal < $low || $off_nominal > $high} { lappend problems "outside the allowed range without derates" }
    if {abs($off_bare) > $tolerance} { lappend problems "over $tolerance ps with nothing outside" }
  } elseif {abs($off_nominal) > $tolerance} {
    lappend problems "over $tolerance ps without derates"
  }
  if {[llength $problems]} {
    failure "$line, [join $problems ", "]"
    incr failed
  } else {
    puts "view_check: PASS $line"
  }
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" $tag $name [dict get $words $type] $transition $related \
    $view_value $with_derates $without_derates $columns]
}
close $table
puts [format "view_check: %s %d arcs compared, %d outside their tolerance; largest difference %.2f ps without derates, %.2f ps with derates" \
  $tag [llength $arcs] $failed $worst_nominal $worst_derated]
puts [format "view_check: %s output tables with nothing outside: largest difference %.2f ps; largest growth of an output's own wire %.2f ps" \
  $tag $worst_bare $worst_growth]
puts "view_check: $tag timing done"
exit [expr {$failures ? 1 : 0}]
