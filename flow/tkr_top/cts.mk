# ============================================================================
# cts.mk
# Clock tree and post-tree repair settings of tkr_top
# ============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_DIR)/clock_repair.tcl

# Timing is repaired in POST_CTS_TCL, after the SDC is read again against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# No gate cloning in any timing repair from the tree on. In r13 it copied
# the clock gate copy u_fp4_out.u_out_gate.u_icg_c1 and left the new
# gate's CLK pin unconnected, so u_fp4_out.fp4_last was never clocked and
# the final netlist failed sign-off's rtl, equiv and gatesim checks.
export SKIP_GATE_CLONING      = 1

# Hold and setup are closed with margin on the estimates, since extraction
# moved both: in r19 hold went from +9.6 ps at global route to -2.9 ps
# extracted (margin 10), and setup from +0.3 ps to -52.7 ps (no margin).
# Flat timing also reads hold a few ps worse than the top against the
# partition views.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 20

# Clock trunk along the channels: repeater and tap cells, repeater spacing
# in um (clock_trunk.tcl)
export CLOCK_TRUNK_CELL            = BUFx12_ASAP7_75t_L
export CLOCK_TAP_CELL              = BUFx12_ASAP7_75t_L
export CLOCK_REPEATER_CELL         = BUFx8_ASAP7_75t_L
export CLOCK_TRUNK_SPACING         = 60
export CLOCK_CLUSTER_DIAMETER      = 40

# Delay buffers that align the top's register groups with each other, and
# a partition clock pin with the top's registers (clock_repair.tcl).
# PART_CLOCK_SKEW (ps) plans the partitions' registers that much later than
# the top's. Up to r19 it was 60 ps of lateness on purpose, to give the
# path from the west port to the partitions' slot gates more time than the
# partition's 460 ps input budget leaves, and the flat check of r19 found
# the partitions' registers 46 to 78 ps after the top's mean, so extraction
# kept the plan. It is now 0: flat timing and the port budget check judge
# that path as it is.
export GROUP_CLOCK_DELAY_CELL      = BUFx2_ASAP7_75t_L
export GROUP_CLOCK_DELAY_STEP      = 22
export SPINE_CLOCK_DELAY_STEP      = 26
export PART_CLOCK_DELAY_CELL       = BUFx4_ASAP7_75t_L
export PART_CLOCK_SKEW             = 0

# Most registers behind one clock gate copy (clock_trunk.tcl, gate_clone.tcl)
export CLOCK_GATE_MAX_SINKS        = 24
# A copy also spans at most CLOCK_GATE_MAX_SPAN um. Split by count alone,
# u_gather's gate left 13 issue station registers on one leaf net of 268 um,
# clocked 124 ps after the mean at global route.
export CLOCK_GATE_MAX_SPAN         = 60
# Registers within this span (um) in x and y stay behind one gate
export CLOCK_GATE_COMPACT_SPAN     = 30
