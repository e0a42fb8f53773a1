# Mojarra-DCE placement checks

set results $::env(FLOW_RESULTS)
set check $::env(FLOW_CHECK)
set odb $results/3_3_place_gp.odb
set platform $::env(FLOW_PLATFORM)
set failures 0

# Print a verdict line for one check
proc verdict {name failed detail} {
  if {$failed} {
    puts "ci-place: FAIL $name: $detail"
  } else {
    puts "ci-place: PASS $name: $detail"
  }
  return $failed
}

# Read the slow and fast libraries as the flow does
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
source $platform/setRC.tcl

if {[string match sdc:* $check]} {
  set mode [string range $check 4 end]
  set sdc $::env(MOJARRA_ROOT)/constraints/$mode.sdc

  # Read the mode's SDC; the shell counts warnings between the markers
  puts "ci-place: reading $sdc"
  puts "ci-place: >>> sdc read begins"
  read_sdc $sdc
  puts "ci-place: <<< sdc read ends"
  estimate_parasitics -placement

  # Look for unconstrained endpoints and unclocked registers
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set setup_report [string trim [sta::redirect_string_end]]
  if {$setup_report ne ""} { puts $setup_report }
  incr failures [verdict "constrained ($mode)" [expr {$setup_report ne ""}] \
    [expr {$setup_report eq "" ? "check_setup is clean" : "check_setup reports the items above"}]]

  # List unconstrained paths as well
  sta::redirect_string_begin
  report_checks -unconstrained -path_delay max -group_path_count 5 -format end
  set unconstrained [sta::redirect_string_end]
  set count [regexp -all -line {^\S+\s+\S+\s+\S+\s+\(unconstrained\)|unconstrained} $unconstrained]
  puts "ci-place: worst endpoints in $mode (slow corner estimate):"
  report_checks -path_delay max -group_path_count 3 -format end
} else {
  # Macros: inside the core, on the grid, no overlap, never rotated
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend problems "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name has orientation [$inst getOrient]" }
    if {![$inst isFixed]} { lappend problems "$name is not fixed" }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  foreach problem $problems { puts "ci-place:   $problem" }
  incr failures [verdict "macros" [expr {[llength $macros] != 13 || [llength $problems] > 0}] \
    "[llength $macros] macros, [llength $problems] problems"]

  # Supplies: every supply pin on a net of its kind
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$unconnected < 10} { puts "ci-place:   [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        incr unconnected
      }
    }
  }
  incr failures [verdict "supply pins" [expr {$unconnected > 0}] "$unconnected unconnected supply pins"]

  # Supplies: each grid is whole and reaches the fixed cells and macros. Cells are not
  # legalized yet after global placement, so they are judged by the pin check above.
  source $::env(MOJARRA_ROOT)/flow/layer_rc.tcl
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -floorplanning} message]
    incr failures [verdict "power grid $net" $failed [expr {$failed ? $message : "check_power_grid is clean"}]]
  }
}

if {$failures} { exit 1 }
