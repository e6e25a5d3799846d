# ============================================================================
# place.mk
# Placement and scan stitching settings of tkr_part
# ============================================================================

export PLACE_DENSITY         = 0.60
export TNS_END_PERCENT       = 100

# Every repair before routing works to 80% of the slew limit and 90% of the
# capacitance limit. With no margin, r12 ended with 225 pins over 250 ps.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 10

# Two chains, stitched by location once the cells are placed
export SCAN_IN_PINS          = scan_in[0] scan_in[1]
export SCAN_OUT_PINS         = scan_out[0] scan_out[1]
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_NO_END     = rst_n_q*

# Supply connectivity of every cell, once the cells are on rows
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/check_supply.tcl
