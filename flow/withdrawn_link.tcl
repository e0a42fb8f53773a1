# Mojarra-DCE withdrawn macro link test

set platform $::env(FLOW_PLATFORM)
set netlist $::env(FLOW_NETLIST)

# Read the run-time platform copy and a netlist that names the withdrawn shape
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [glob $platform/lef/fake*.lef] { read_lef $lef }
foreach lib [glob $platform/lib/NLDM/fake*.lib] { read_liberty $lib }
read_verilog $netlist

# Linking must fail
if {[catch {link_design withdrawn_probe} message]} {
  puts "withdrawn-link: PASS the netlist does not link: $message"
  exit 0
}
puts "withdrawn-link: FAIL a netlist naming fakeram_256x128 links against $platform"
exit 1
