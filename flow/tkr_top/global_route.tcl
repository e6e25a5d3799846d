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
# M4 and M6 kept 0.10 back up to r21. They carry the horizontal runs at the west edge
# of the fill entry box (x = 190.4 um, y = 292 to 300 um), where the fill
# buses, the channel-edge nets and the fill entry's clock leave the box
# westward. With the upper clock nets on M5 and up and 0.15 kept back, the
# incremental route after hold repair stopped there with seven edges one
# track over (GRT-0232, r19). Larger reserves had overflowed in this area
# before, on M6 at the same edge (r11) and on M4 beside fill station 1 (r13).
#
# r22 added 78 clock repeaters and twice the group delay buffers of r21,
# and with 0.10 on M4 and M6 its first route needed 27 extra iterations to
# clear its overflow, which took net15139 (to u_part_4/rd_valid[0], along
# the north channel) round through the middle channel: setup -57.7 ps at SS
# after repair. With 0.05 on both, the same database routed with no
# overflow, and setup and hold read +13.7 and +14.4 ps after repair (trial
# on r22's tree, 3 threads).
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.20
