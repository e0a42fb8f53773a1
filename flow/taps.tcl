# Mojarra-DCE taps and end caps

source [file join [file dirname [info script]] floorplan_plan.tcl]

# Cut the rows around the macros and drop segments too short to take a tap
puts "taps: halo $::plan_halo um around macros, row segments under $::plan_row_min um removed"
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::plan_halo \
  -halo_width_y $::plan_halo \
  -row_min_width $::plan_row_min
