# ============================================================================
# route.mk
# Routing, final and view settings of tkr_part
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow left after its
# congestion iterations, so detailed routing starts only from a clean map.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# The floorplan stores the platform's layer reserves in the database, so the
# partition's own are set again just before routing.
export PRE_GLOBAL_ROUTE_TCL = $(PART_DIR)/fastroute.tcl

# The upper clock nets route on M5 and M6 only. On M4 and up, the 30
# congestion iterations led the level-2 tree nets through short M3 and M4
# steps (337 um for a BUFx8), and the registers spread 77.0 ps at SS after
# global routing against 37.4 ps after the tree. On M5 and M6 they spread
# 41.1 ps, and setup before repair went from -158.8 to -34.4 ps.
export MIN_CLK_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# In r12 the router reached one marker after 13 passes and spent 3 h 10 min
# of its 4 h 43 min on it. A fresh check of that marker found nothing, so
# the last markers are left to route_fix.tcl.
export DETAILED_ROUTE_END_ITERATION = 20

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One corner is loaded in each view session, so typical gets a list too.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
