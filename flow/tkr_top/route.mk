# ============================================================================
# route.mk
# Routing and final settings of tkr_top
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The global router's layer settings are read again here, since the flow
# keeps those of the floorplan otherwise
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route.tcl

# The worst tenth of the nets by slack get first call on the tracks while
# congestion is resolved. r22's first global route cleared its overflow by
# taking net15139 (place15140 to u_part_4/rd_valid[0], 224 um apart)
# through the middle channel on 846 um of guides, for -57.7 ps at SS after
# repair, with or without this option (global_route.tcl gives the cause and
# the fix).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -critical_nets_percentage 10 -verbose

# Repair after the first route, followed by a full route of every net
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/grt_repair.tcl

# The upper clock nets route on M5 to M7, as in the partition. With the
# gates split at 60 um, the registers spread 43.6 ps at SS at global route
# on M5 and up, against 65.7 ps on M4 and up (early partition views).
export MIN_CLK_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# r13 reached 5 markers after 5 passes and kept them until its 39th. The
# last markers are left to route_fix.tcl, as at the partition.
export DETAILED_ROUTE_END_ITERATION = 20

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(TOP_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_DIR)/final_views.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The partition's GDS is merged into the top's. Its SRAMs have no layout of
# their own in the kit.

export ADDITIONAL_GDS  = $(PART_VIEWS_USED)/tkr_part.gds
export GDS_ALLOW_EMPTY = fake.*
