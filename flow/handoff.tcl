# Mojarra-DCE hand-off views

set results $::env(FLOW_RESULTS)
set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# Load the routed block
read_db $results/6_final.odb

# Write the abstract and the netlist
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/mojarra_dce.lef
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[string match {TAPCELL*} [$cell getName]] || [string match {FILLER*} [$cell getName]] || [string match {DECAP*} [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/mojarra_dce.v
  puts "handoff: wrote mojarra_dce.lef and mojarra_dce.v"
  exit
}

# Read one corner only
# With several corners loaded, the fast model takes the slow corner's clock-to-output.
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_spef $results/6_final.spef

# Time the built tree, with no driving cell on the ports
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(MOJARRA_ROOT)/constraints/$::env(HANDOFF_MODE).sdc
set_clock_latency -source 0 [all_clocks]

# Leave the outside load to the top
# The model lists each output's own net as the pin's capacitance, and a top timer adds its
# load to that, so the constraints' 5 fF would be counted twice. The wires are read again
# after the change, since a load set after the parasitics is timed wrongly until then.
if {$view ne "sdc"} {
  set_load 0 [all_outputs]
  read_spef $results/6_final.spef
}

if {$view eq "sdc"} {
  write_sdc -no_timestamp $out/mojarra_dce_$::env(HANDOFF_MODE).sdc
  puts "handoff: wrote mojarra_dce_$::env(HANDOFF_MODE).sdc"
} else {
  write_timing_model -library_name mojarra_dce_$view $out/mojarra_dce_$view.lib
  puts "handoff: wrote mojarra_dce_$view.lib"
}
