# ROUTING CAPACITY
# M2 and M3 keep the stock quarter for the cells' pin access, M4 and M5 a little less for the
# SRAM pins on M4. M6 and M7 carry only long wires, whose detailed routes fill nearly every track.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
