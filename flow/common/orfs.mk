# ============================================================================
# orfs.mk
# ORFS invocation and content-keyed stages
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin, and SDF and ICG cells are placed
# only by the scan swap and the RTL.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call orfs,CONFIG,WORK_HOME,VARIANT) starts ORFS for one design.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_VARIANT=$(3) \
       PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(ASAP7_DONT_USE)'

# Reroute after detailed routing (route_fix.tcl): search-and-repair
# passes, the box of the fresh check and the reach of the neighbour nets
# routed again, in um
ROUTE_FIX_END_ITERATION   ?= 20
ROUTE_FIX_CHECK_MARGIN    ?= 2.0
ROUTE_FIX_NEIGHBOUR_RADIUS ?= 2.0
ROUTE_FIX_SETTINGS = ROUTE_FIX_END_ITERATION=$(ROUTE_FIX_END_ITERATION) \
                     ROUTE_FIX_CHECK_MARGIN=$(ROUTE_FIX_CHECK_MARGIN) \
                     ROUTE_FIX_NEIGHBOUR_RADIUS=$(ROUTE_FIX_NEIGHBOUR_RADIUS)

# $(call stage,STAMPS,NAME,AFTER) starts the stage runner.
stage = $(PYTHON) $(PROJECT_DIR)/flow/common/stage.py \
        --stamps $(1) --name $(2) $(if $(3),--after $(3))
