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

# No timing repair at global route. The repairs around the fill stations
# sent the incremental route back into congestion iterations for more than
# 30 minutes. The last violations are repaired on the routed database
# (eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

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
