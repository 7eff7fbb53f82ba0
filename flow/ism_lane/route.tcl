# Layer adjustments of the lane's global route. The pair channels' mouths,
# where the loader's window nets leave the strip between the buffer's SRAM
# columns and run up to the working tier's write pins, are the narrowest
# passage: with 0.25 on M2, M4 and M6 and 0.10 on M3 and M5 the router left
# 352 gcells of overflow there after ten extra iterations (M5 175, M3 89, M4
# 57), and none with the adjustments below (runs/signoff_flow.rst).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
