# ============================================================================
# config.mk
# Flow settings of tkr_top
# ============================================================================
# top.mk names the folder of the partition views in PART_VIEWS_USED.

TOP_DIR    = $(PROJECT_DIR)/flow/tkr_top
COMMON_DIR = $(PROJECT_DIR)/flow/common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = tkr_top
export DESIGN_NICKNAME    = tkr_top

export VERILOG_FILES      = $(shell python3 $(TOP_DIR)/top_files.py $(PROJECT_DIR)/rtl)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = tkr_part
export SDC_FILE           = $(PROJECT_DIR)/constraints/tkr_top.sdc
export TOP_SDC            = $(SDC_FILE)

# tkr_part is a hardened block: its abstract and timing views
export ADDITIONAL_LEFS    = $(PART_VIEWS_USED)/tkr_part.lef
export ADDITIONAL_LIBS    = $(PART_VIEWS_USED)/tkr_part_slow.lib

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(PART_VIEWS_USED)/tkr_part_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(PART_VIEWS_USED)/tkr_part_fast.lib

export LAYER_PARASITICS_FILE = $(COMMON_DIR)/setup_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The SDC sets its period by mode, which the flow's own reading misses
export ABC_CLOCK_PERIOD_IN_PS = 888.889
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(TOP_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/place_partitions.tcl
export PDN_TCL             = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL        = $(COMMON_DIR)/check_supply.tcl

# Flops become their SDFH scan twins once the floorplan is set
export SCAN_ENABLE_PORT    = scan_en

# The reset synchronizer stays out of the chains, so that no chain ends on
# its first stage
export SCAN_EXCLUDE        = u_reset.u_sync.*
export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl

# Rows stop this far from each partition, which keeps its edge pins clear
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.08 1.08

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/channels.tcl
export PRE_RESIZE_TCL       = $(TOP_DIR)/regions.tcl
# The top column is sized for 50% (column_density in setup.tcl). A lower
# target spreads its cells: at 0.60 its densest 10 um bins reached 71% after
# repair and detailed routing stalled there with 204 markers (r10).
export PLACE_DENSITY        = 0.45

# Routability inflation of the top column's cells (about 50%) spread its
# logic over the middle and north channels, whose tracks carry the channel
# nets. The column is sized with room for routing instead (floorplan.tcl),
# and congestion is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT      = 100

# Every repair before routing works to 70% of the slew limit and 90% of the
# capacitance limit, since routed wires are longer than the estimates. With
# no margin r13 ended with 271 pins over 320 ps, and with 20% the first top
# of r23 with 47 pins over at SS.
export SLEW_MARGIN          = 30
export CAP_MARGIN           = 10

# The top's own two chains, stitched by location once the cells are placed
export SCAN_IN_PINS          = scan_in[16] scan_in[17]
export SCAN_OUT_PINS         = scan_out[16] scan_out[17]
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

include $(TOP_DIR)/cts.mk
include $(TOP_DIR)/route.mk
