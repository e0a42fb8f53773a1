# Mojarra-DCE before the clock tree

# Estimate clock wires on M5 (19 ohm/um), not the platform's 51 ohm/um, so the tree is not over-buffered.
set_wire_rc -clock -layer M5

# Build the gate level and the leaves
source [file join [file dirname [info script]] clock_leaves.tcl]
