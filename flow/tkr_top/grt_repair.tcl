# ============================================================================
# grt_repair.tcl
# Repair after global route, then a full global route
# ============================================================================
# The flow's own repair routes only the changed nets afterwards, with no
# congestion iterations, and that incremental route stopped with GRT-0232
# after 284 hold buffers (r21), where the first route had needed 11 extra
# iterations. The top repairs here instead and routes every net again.
#
# That full route ended with 111 edges one to four tracks over, all at the
# west end of the north pins (x = 189.2 to 191.5 um, y = 291.3 to 303.2 um,
# 77 of them on M6). A region adjustment of 0 there broke the first route
# (GRT-0113, capacity underflow), so the full route may end congested and
# the detailed router takes the rest. Its overflow is printed here.

repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose

log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
    -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
puts "grt_repair.tcl: overflow after the full route, see the final congestion report above"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
