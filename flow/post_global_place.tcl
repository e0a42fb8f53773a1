# Mojarra-DCE after global placement

# Stitch the scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer the scan enable and the scan ports. Case analysis makes scan_en a constant, and the
# resizer leaves a constant net alone, so it is lifted here while the nets are repaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Connect the supplies of port buffers, repair buffers and scan cells
global_connect
