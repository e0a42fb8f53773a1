# Mojarra-DCE last timing of the flow: one corner and one mode in a session of its own
#
# Port budgets count from the register nearest the mean clock arrival, and a session with
# several corners loaded picks that register once for all of them. Run route-07's ECO session
# (slow and fast loaded) read setup at SS 7.4 ps better and hold at SS 4.5 ps worse than
# sign-off for that reason. Timed here with one corner loaded, as sign-off times it, on
# sign-off's own extraction of the same database.

set corner $::env(FINAL_CORNER)
set mode $::env(FINAL_MODE)
set out $::env(FINAL_OUT)

source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl
# OpenSTA passes no clock edge through an integrated clock gate whose enable or test enable is
# held at 1 while its GCLK arcs carry the condition "(ENA) + (!ENA * SE)", so with scan_en held
# at 1 in shift mode the registers and macros behind the gates would go untimed. The gates'
# arcs are read here without that condition, from a copy made in this run's folder.
set libraries [file join [file dirname $out] liberty_${mode}_$corner]
file mkdir $libraries
foreach library $::env(FINAL_LIBS) {
  if {[string match *SEQ* [file tail $library]]} {
    set text [exec zcat -f $library]
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      puts "final-timing: no gate condition found in $library"
      exit 1
    }
    set library [file join $libraries [regsub {\.gz$} [file tail $library] ""]]
    set file [open $library w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $library
}
read_db $::env(FINAL_ODB)
# The wires are read before the constraints, since the port budgets' reference register is
# chosen from the clock arrivals when the constraints are read.
set spef $::env(FINAL_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(MOJARRA_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# A session whose figures cannot be read fails, rather than reporting zero
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "final-timing: $mode $corner: no slack could be read"
  exit 1
}
set line [format "final-timing: %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts $line
set file [open $out w]
puts $file $line
close $file
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Fail on setup below zero or hold below the margin left for the top
set margin $::env(FINAL_HOLD_MARGIN)
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -slack_max $margin -format end
if {$setup < 0 || $hold < $margin} {
  set line [format "final-timing: %s %s: FAIL, setup below 0 or hold below the %s ps margin" $mode $corner $margin]
  puts $line
  set file [open $out a]
  puts $file $line
  close $file
  exit 1
}
