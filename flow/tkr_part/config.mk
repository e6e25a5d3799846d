# ============================================================================
# config.mk
# ORFS settings of the partition tkr_part
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = tkr_part
export DESIGN_NICKNAME = tkr_part

PART_DIR   = $(PROJECT_DIR)/flow/tkr_part
COMMON_DIR = $(PROJECT_DIR)/flow/common
ASAP7_DIR  = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so it gives the flops and the clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT

export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(COMMON_DIR)/setup_rc.tcl

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES   = $(PART_VERILOG)
export SDC_FILE        = $(PROJECT_DIR)/constraints/tkr_part.sdc
export PART_SDC        = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
include $(PART_DIR)/synth.mk
include $(PART_DIR)/floorplan.mk
include $(PART_DIR)/place.mk
include $(PART_DIR)/cts.mk
include $(PART_DIR)/route.mk
