# Mojarra-DCE before global routing

# Steer guides off the pin layers
# Standard-cell and macro pin access crowds M2, where the first detailed route of run route-01
# left most of its markers (end-of-line keep-out and shorts), and M3. Guides placed higher leave
# the router room there. The placer keeps the platform's even adjustment.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.15
