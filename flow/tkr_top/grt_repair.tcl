# ============================================================================
# grt_repair.tcl
# Repair after global route, rerouting only changed nets
# ============================================================================
# The flow's own repair reroutes the changed nets twice, and after 284 hold
# buffers its second incremental route stopped with GRT-0232 (r21). A full
# route of every net after the repair ended with 111 edges over at the west
# end of the north pins (x = 189.2 to 191.5 um, y = 291.3 to 303.2 um), and
# its detours took u_part_4/rd_valid[0] to -250.6 ps. A region adjustment
# of 0 there broke the first route (GRT-0113, capacity underflow). So the
# changed nets are routed once, after both repairs, and may end congested
# there, and the detailed router takes the rest.

global_route -start_incremental
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
