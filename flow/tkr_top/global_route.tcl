# ============================================================================
# global_route.tcl
# Routing layers and capacity margins of tkr_top
# ============================================================================

set_routing_layers -signal M2-M7 -clock $::env(MIN_CLK_ROUTING_LAYER)-M7

# Capacity kept back for the detailed router, by layer. With none kept
# back on M3, M5 and M7 the global route had no overflow, but the detailed
# router left 45,162 violations after its first pass, most of them at the
# north end of the centre column channel, where a global route with 0.25
# kept back on every layer overflowed by 2,366 on the vertical layers. The
# fill stations have since moved beside the entry register.
#
# M6 carries 24% of its capacity at the top and reaches no pins, so it keeps
# 0.15 back. With 0.20, one M6 edge at the west edge of the fill entry box
# (x = 190.4 um, y = 294 to 299 um) stayed one track over after the router's
# last extra iteration (r11), where the fill buses, the channel-edge nets
# and the fill entry's clock leave the box westward.
#
# M4 keeps 0.15 back. With the top's clock gates split (r13), the global
# route ended without overflow, but its incremental pass after the wire
# repair stopped on horizontal edges one track over in the north channel
# beside fill station 1 (x = 281.0 um, y = 291.8 to 301.5 um), among the
# fill buses and a leaf of u_gather's clock.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.20

