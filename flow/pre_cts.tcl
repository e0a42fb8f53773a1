# Mojarra-DCE before the clock tree

# Estimate clock wires on M5 (19 ohm/um), not the platform's 51 ohm/um, so the tree is not over-buffered.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets. The tree builder would give them a macro tree of
# its own, clocked well before the registers, and drop its delay buffers on top of the macros.
# post_cts.tcl hangs each pin on the nearest leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
