# ============================================================================
# global_route.tcl
# Routing layers and capacity margins of tkr_top
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back for the detailed router, by layer. The fill buses
# leave the centre column channel at its ends. With 0.25 on every layer an
# overflow of 1,637 was left there after 20 congestion iterations, and of
# 210 after 60 with 0.10 on the vertical layers and 0.20 on M4 and M6.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.0
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.0
