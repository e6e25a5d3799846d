# ============================================================================
# congestion_map.tcl
# Picture of the global route's congestion
# ============================================================================
# Run in the OpenROAD viewer, which draws the router's own congestion map.
# The global route is made again from the stage's guides, with the flow's
# layer settings, because the map reads the router's grid.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/Blocks" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::fit
save_image -width 1400 $::env(CONGESTION_PNG)
