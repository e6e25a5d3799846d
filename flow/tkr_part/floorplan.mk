# ============================================================================
# floorplan.mk
# Floorplan, pin, macro and grid settings of tkr_part
# ============================================================================

# ----------------------------------------------------------------------------
# Outline and pins
# ----------------------------------------------------------------------------
export PART_UTILIZATION     = 0.53
export PART_FROZEN_OUTLINE  = 85.968 138.240
export PRE_FLOORPLAN_TCL    = $(PART_DIR)/outline.tcl
export FOOTPRINT_TCL        = $(PART_DIR)/pins.tcl
export PART_SRAM_BAND_SHARE = 0.55
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
export SCAN_ENABLE_PORT     = scan_en
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL  = $(PART_DIR)/macros.tcl
export MACRO_ROWS_HALO_X    = 2.0
export MACRO_ROWS_HALO_Y    = 2.0
export PART_MACRO_CHANNEL   = 10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Straps as width, spacing, pitch and offset from the core origin, in um.
# pins.tcl keeps the edge pins clear of them.
export PART_M5_STRAP        = 0.12  0.072 5.4 0.300
export PART_M6_STRAP        = 0.288 0.096 5.4 0.513

# Extra M5 pairs of the west half, with the count of pairs last. They end
# below the north pins, which stay placed against PART_M5_STRAP alone.
export PART_M5_WEST_STRAP   = 0.12  0.072 5.4 3.000 7

# SRAM grids, and the core grid's keep-out around each SRAM
export PART_BANK_M5_STRAP   = 0.12  0.072 2.7  0.600
export PART_RING_M5_STRAP   = 0.12  0.072 1.35 0.600
export PART_SRAM_GRID_HALO  = 1.0
export PDN_TCL              = $(PART_DIR)/pdn.tcl
export POST_PDN_TCL         = $(COMMON_DIR)/check_supply.tcl
