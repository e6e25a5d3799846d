# ============================================================================
# cts.mk
# Clock tree and post-tree repair settings of tkr_top
# ============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export POST_CTS_TCL           = $(TOP_DIR)/clock_repair.tcl

# Timing is repaired in POST_CTS_TCL, after the SDC is read again against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is closed with margin at FF, since flat timing reads hold a few ps
# worse than the top against the partition views.
export HOLD_SLACK_MARGIN      = 10

# West strip clock branch: root and repeater cell, repeater spacing in um
export WEST_CLOCK_ROOT_CELL        = BUFx12_ASAP7_75t_L
export WEST_CLOCK_REPEATER_SPACING = 60

# Delay buffers that align a partition clock pin with the top's registers,
# and the partitions' planned lateness in ps (clock_repair.tcl)
export PART_CLOCK_DELAY_CELL       = BUFx4_ASAP7_75t_L
export PART_CLOCK_SKEW             = 60
