# Mojarra-DCE floorplan figures

# The west strip holds the rec_* input and hold registers and the address drivers.
# Its 266 flops (1.35 x 0.27 um) take about 5% of a 20 um strip, which leaves the rest
# for the pin buffers and the address fan-out to all 12 macros.
set ::plan_west_strip 20.0

# Two facing macro pin edges carry 2 x 139 pins. Half of the M3 and M5 tracks
# (27.8 + 20.8 per um) take them out vertically in 11.4 um; a 1 um halo on each
# side and a 14 um row between the halos, long enough for its taps, give 16 um.
# Rows are cut on the 0.054 um site grid, which takes up to two sites off a 14 um
# row; the channel is 0.2 um wider so that its rows are kept.
set ::plan_channel 16.2

# A 1 um halo clears the macro's M4 pin stubs and the macro grid's M5 straps, and
# keeps end caps and taps off the macro edge.
set ::plan_halo 1.0

# Row segments shorter than this beside a macro get no tap, so tapcell removes them.
set ::plan_row_min 14.0

# Return the core box in microns
proc plan_core_box {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
              [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Return the lower-left corner and orientation of state slice k
proc plan_slice_origin {block k macro_width macro_height} {
  lassign [plan_core_box $block] core_lx core_ly core_ux core_uy
  set position [expr {$k % 6}]
  set pair [expr {$position / 2}]
  set side [expr {$position % 2}]
  set x [expr {$core_lx + $::plan_west_strip + $pair * (2 * $macro_width + $::plan_channel) \
                 + $side * ($macro_width + $::plan_channel)}]
  if {$k < 6} {
    set y $core_ly
  } else {
    set y [expr {$core_uy - $macro_height}]
  }
  set orient [expr {$side == 0 ? "MY" : "R0"}]
  return [list $x $y $orient]
}

# Return the centre of pin channel p of the south row
proc plan_channel_centre {block p macro_width} {
  lassign [plan_core_box $block] core_lx core_ly core_ux core_uy
  return [expr {$core_lx + $::plan_west_strip + $p * (2 * $macro_width + $::plan_channel) \
                  + $macro_width + $::plan_channel / 2.0}]
}
