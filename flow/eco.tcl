# Mojarra-DCE timing ECO on the routed database

set in_results $::env(FLOW_RESULTS)
set out_results $::env(ECO_RESULTS)
set platform $::env(FLOW_PLATFORM)
file mkdir $out_results

# Both corners, each with its own parasitics
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $library }
foreach library $::env(ECO_FAST_LIBS) { read_liberty -corner fast $library }
read_db $in_results/5_route.odb
# The flow's list of cells that repair may not use (scan flops, clock gates, DFFHQx4, the xp cells)
foreach pattern $::env(ECO_DONT_USE) { set_dont_use [get_lib_cells $pattern] }
# Read sign-off's own parasitics of each corner, before the constraints
# The flow's extraction left hold at FF 3.3 ps better than sign-off's (run route-06), and
# extraction in this session would drop the router's patches from the wires that are kept.
# The port budgets' reference register is chosen from the clock arrivals when the constraints
# are read: read before the wires, it was chosen on estimated clock nets, and this session read
# setup at SS 7.4 ps better than sign-off in run route-07 (record hold-01).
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
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts [join $lines \n]
  return [regsub -all {eco: [a-z ]+, } $lines ""]
}
set before_source [eco_report before]

# Estimate the wires of every net that repair changes, and keep sign-off's parasitics on the rest
# With this source set, the resizer estimates a net again whenever it changes its pins or cells.
# Without it, a net that slew repair split kept the routed wire of the loads that it no longer
# drives, and hold repair missed the scan input on it (record eco-02). Setting the source
# estimates nothing by itself, so the timing must not move here.
est::set_parasitics_src placement
if {[eco_report "with estimates for changed nets"] ne $before_source} {
  error "eco: setting the parasitics source changed the timing of nets that repair has not touched"
}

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
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

# Repair slew, setup and hold with the routed wires held; the fillers go back afterwards with the same masters
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fillers [$master getName]] < 0} {
    lappend fillers [$master getName]
  }
}
puts "eco: filler masters $fillers"
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# A buffer between every input port and the logic it meets: timing repair can remove a port
# buffer (scan_in[4] met its scan flop's SI pin directly in run route-06)
foreach port [all_inputs -no_clocks] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    puts "eco: buffer on input port [get_full_name $port]"
    insert_buffer -net [get_full_name $port] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name eco_port_buffer_[regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
  }
}
# Repair the scan enable's nets too, to 70% of the slew limit
# Case analysis holds scan_en at 0 here, and repair leaves a constant net alone, while the
# clock gates that moved with their banks after the placement stage's repair took its slew over the limit.
# New nets are timed with estimated wires until they are routed; in run route-07 two of them
# came out at 0.40 ns against the 0.32 ns that their estimate met.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_GUARD)

# Collect the new and resized cells, and every net on them or with other pins than before
set changed {}
set new_cells 0
set hold_cells 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    if {![dict exists $before $name]} { incr new_cells }
    if {[string match hold* $name]} { incr hold_cells }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
puts "eco: [llength $changed] new or resized cells, $new_cells of them new, $hold_cells hold buffers"

# Estimate every touched net once more, so that none keeps wires from sign-off's SPEF
dict for {name net} $touched {
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} { error "eco: net $name not found for estimation" }
  est::estimate_parasitic_net $sta_net
}
eco_report after
report_checks -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max 20 \
  -format end > $out_results/eco_hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 20 \
  -format end > $out_results/eco_hold_slow.rpt

# Legalise only the new and resized cells
foreach inst $changed {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Destroy the wires of every touched net, and write the placed database for routing
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out_results/eco_congestion.rpt
write_db $out_results/6_0_eco.odb
file delete -force $out_results/eco_route_retry.txt
set file [open $out_results/eco_fillers.txt w]
puts $file $fillers
close $file
file copy -force $in_results/5_route.sdc $out_results/6_1_fill.sdc
file copy -force $in_results/5_route.sdc $out_results/5_route.sdc
file copy -force $in_results/scan_chains.txt $out_results/scan_chains.txt
puts "eco: wrote $out_results/6_0_eco.odb"
