# ============================================================================
# cts.mk
# Clock tree and post-tree repair settings of tkr_part
# ============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(PART_DIR)/clock.tcl
export POST_CTS_TCL           = $(PART_DIR)/clock_repair.tcl

# Timing is repaired in POST_CTS_TCL, after the SDC is read again against
# the built tree.
export SKIP_CTS_REPAIR_TIMING = 1

# No gate cloning in any timing repair from the tree on. At the top (r13)
# it copied a clock gate and left the copy's CLK pin unconnected.
export SKIP_GATE_CLONING      = 1

# Hold is closed with margin at FF, since flat timing reads hold inside a
# partition a few ps worse than the partition alone.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 0

# Clock pins of the SRAMs, which join the register tree after it is built
export SRAM_CLOCK_PINS        = clk rclk wclk
export SRAM_CLOCK_BUFFER      = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_OFFSET = 3.0

# Most registers behind one clock gate copy (clock.tcl, gate_clone.tcl):
# one buffer below a copy drives them within the clock slew limit. A copy
# also spans at most CLOCK_GATE_MAX_SPAN um, since r12's 12 clock slew
# misses were all on u_pack leaves of 68 um and more.
export CLOCK_GATE_MAX_SINKS   = 24
export CLOCK_GATE_MAX_SPAN    = 30

# Clusters stay within 30 um.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 \
                  -repair_clock_nets -buf_list {$(CTS_BUF_LIST)}

# Delay buffers that bring early register groups to the latest one, one
# per step in ps (clock_repair.tcl, clock_groups.tcl)
export GROUP_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export GROUP_CLOCK_DELAY_STEP = 16
export GROUP_CLOCK_TOLERANCE  = 6
export COMMON_DIR
