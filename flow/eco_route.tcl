# Mojarra-DCE routing of the timing ECO

set results $::env(ECO_RESULTS)
read_db $results/6_0_eco.odb
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# Destroy the wires of nets whose pins lost their access points in earlier attempts
# An ECO's detailed_route on this block stopped with DRT-1231 on a scan input whose net the ECO
# had not touched (record eco-02). Routing that net again as well got past it. The router keeps
# its own copy of the design between calls in one session, so each attempt is a session of its own.
set retry_file $results/eco_route_retry.txt
set retry_nets {}
if {[file exists $retry_file]} {
  set file [open $retry_file]
  set retry_nets [read -nonewline $file]
  close $file
}
foreach name $retry_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name from $retry_file not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "eco: routing $name again after DRT-1231"
}

# Route
set attempt [expr {[llength $retry_nets] + 1}]
puts "eco: routing attempt $attempt"
set start [clock seconds]
if {[catch {tee -variable route_log [list detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1]} message]} {
  puts "eco: detailed_route stopped after [expr {([clock seconds] - $start) / 60}] min: $message"
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    puts "eco: FAIL detailed_route"
    exit 1
  }

  # Find the pin's net
  set divider [string last / $pin]
  if {$divider < 0} {
    set bterm [$block findBTerm $pin]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  } else {
    set inst [$block findInst [string range $pin 0 [expr {$divider - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$divider + 1}] end]]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  if {$net eq "NULL"} {
    puts "eco: FAIL no net found for pin $pin"
    exit 1
  }
  set name [$net getName]
  if {[$net getWire] eq "NULL"} {
    puts "eco: FAIL DRT-1231 on $pin of $name, whose wire was already destroyed"
    exit 1
  }
  if {[llength $retry_nets] >= 3} {
    puts "eco: FAIL DRT-1231 on $pin after [llength $retry_nets] nets were routed again"
    exit 1
  }
  # Exit status 2 asks for another attempt
  lappend retry_nets $name
  set file [open $retry_file w]
  puts $file $retry_nets
  close $file
  puts "eco: DRT-1231 on $pin, net $name goes on the next attempt"
  exit 2
}
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed_route took [expr {([clock seconds] - $start) / 60}] min and left $violations violations"
if {$violations > 0} {
  puts "eco: FAIL detailed_route left $violations violations"
  exit 1
}

# Fill and check
set file [open $results/eco_fillers.txt]
set fillers [read -nonewline $file]
close $file
filler_placement $fillers
global_connect
check_placement -verbose

# The result is timed by the flow's final report and by sign-off, on freshly extracted wires
write_db $results/6_1_fill.odb
puts "eco: wrote $results/6_1_fill.odb"
