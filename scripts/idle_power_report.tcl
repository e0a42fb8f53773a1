# Mojarra-DCE standard-cell power from simulated activity

set database $::env(POWER_DATABASE)
set activity $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set root $::env(POWER_ROOT)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set platform $root/build/platform/asap7

# Read the typical corner
# The standard cells come from the installed kit and the macro views from the
# run-time platform copy, which is the one the flow links against.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $platform/liberty_suppressions.tcl
set libraries [concat \
  [lsort [glob $kit/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*]] \
  [lsort [glob $kit/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*]] \
  $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
foreach library $libraries { read_liberty $library }
puts "idle_power_report: [llength $libraries] Liberty files at TT"

# Read the database and its constraints
read_db $database
set sdc [file rootname $database].sdc
if {![file exists $sdc]} {
  set ::clock_tree_built 1
  set sdc $root/constraints/func.sdc
}
read_sdc $sdc
puts "idle_power_report: database $database, constraints $sdc"

# Check that every logic instance has a Liberty cell
set unlinked 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} continue
  if {[get_lib_cells -quiet */[$master getName]] eq "" && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
    incr unlinked
  }
}
if {$unlinked} {
  puts "idle_power_report: FAIL $unlinked instances have no Liberty cell at TT"
  exit 1
}

# Read or estimate the parasitics
if {$spef ne ""} {
  read_spef $spef
  puts "idle_power_report: parasitics from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "idle_power_report: parasitics estimated from placement (no SPEF given)"
}

# Read the activity of the window
read_vcd -scope $scope $activity
set annotation_file [file rootname $activity]_annotation.txt
report_activity_annotation -report_unannotated > $annotation_file
set file [open $annotation_file]
set annotation [read $file]
close $file
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "idle_power_report: %d of %d pins annotated from %s (%.1f%%)" $annotated [expr {$annotated + $unannotated}] [file tail $activity] $share]

# Report the power groups
# design_power returns internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
report_power
set power [sta::design_power [sta::cmd_scene]]
set total [lindex $power 3]
set macro [lindex $power 19]
set pad [lindex $power 23]
set cells [expr {$total - $macro - $pad}]
puts [format "idle_power_report: sequential %.4f mW, combinational %.4f mW, clock network %.4f mW, macros %.4f mW" \
  [expr {[lindex $power 7] * 1e3}] [expr {[lindex $power 11] * 1e3}] [expr {[lindex $power 15] * 1e3}] [expr {$macro * 1e3}]]
puts [format "idle_power_report: RESULT total_mW %.4f macro_mW %.4f cells_mW %.4f annotated_percent %.2f" \
  [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}] $share]
