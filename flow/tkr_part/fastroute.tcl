# ============================================================================
# fastroute.tcl
# Global routing reserves of tkr_part
# ============================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The bank wiring leaves the weight pair on M3 and M5 in the east channel
# and over the banks, where the SRAM grid already takes part of M5. With
# the stock 0.25 on every layer eight gcell edges there stayed over, and two
# at 0.16, all in the east channel where bank 1's read data turns north.
set_global_routing_layer_adjustment M3 0.12
set_global_routing_layer_adjustment M5 0.12

set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
