# ============================================================================
# final_views.tcl
# Parasitics of tkr_top for each corner
# ============================================================================
# The kit has one set of extraction rules, so the slow, typical and fast
# files hold the same extraction under each corner's name.

foreach corner {slow typ fast} {
    file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
