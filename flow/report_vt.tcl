# Mojarra-DCE threshold-voltage share

set stage $::env(FLOW_STAGE)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_PLATFORM)
set limit_pct 25.0

# Read the stage's database
set databases {synth 1_synth.odb place 3_3_place_gp.odb cts 4_cts.odb route 5_route.odb final 6_final.odb}
read_db $results/[dict get $databases $stage]

# Plant an SLVT excess for the self-test
# Every second LVT cell with an SLVT twin is swapped in memory; nothing is written back.
set selftest [expr {[info exists ::env(FLOW_VT_SELFTEST)] && $::env(FLOW_VT_SELFTEST)}]
if {$selftest} {
  set toggle 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [incr toggle] % 2} continue
    $inst swapMaster $twin
  }
  puts "vt: self-test, every second LVT cell swapped to SLVT in memory"
}

# Count standard cells by Vt, leaving out taps, fill, decap and macros
set counts [dict create L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(SL|L)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set report [format "vt: %s: %d cells, LVT %d, SLVT %d (%.1f%%), other %d" $stage $total \
  [dict get $counts L] [dict get $counts SL] $share [dict get $counts other]]
puts $report
if {!$selftest} {
  set out [open $results/vt_$stage.txt w]
  puts $out $report
  close $out
}

# Hold the SLVT share to the specification's limit
if {$share > $limit_pct} {
  puts [format "vt: FAIL SLVT share %.1f%% is over %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "vt: PASS SLVT share %.1f%% is within %.0f%%" $share $limit_pct]
