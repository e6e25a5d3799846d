# ============================================================================
# tkr_top.sdc
# Top-level timing constraints, modes func and shift
# ============================================================================
# Units are ps and fF. Sign-off sets SIGNOFF_MODE to func or shift. The flow
# reads this file without it and times the func clock with scan_en and
# test_mode left free, so that shift paths also get hold repair.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period(func)   888.889
set period(flow)   888.889
set period(shift)  5000.0

create_clock -name clk -period $period($mode) [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode: scan shift off and the reset synchronizer in use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Scan shift: test_mode bypasses the reset synchronizer. scan_en stays free
    # so that both the shift and the capture paths of the gated registers are timed.
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------

set west_in     [get_ports {act_valid act_first act_data[*]}]
set west_out    [get_ports act_ready]
set north_in    [get_ports {wfill_valid wfill_addr[*] wfill_data[*]}]
set north_out   [get_ports wfill_ready]
set east_out    [get_ports {fp4_* side_* row_*}]
set south_in    [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set south_out   [get_ports {reg_ack reg_error reg_rdata[*] scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 3   $west_out
set_load 10  $north_out
set_load 15  $east_out
set_load 10  $south_out

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 355 $west_in
set_input_delay  {*}$outside -min 0   $west_in
set_output_delay {*}$outside -max 355 $west_out
set_output_delay {*}$outside -min 0   $west_out

set_input_delay  {*}$outside -max 400 $north_in
set_input_delay  {*}$outside -min 0   $north_in
set_output_delay {*}$outside -max 400 $north_out
set_output_delay {*}$outside -min 0   $north_out

set_output_delay {*}$outside -max 445 $east_out
set_output_delay {*}$outside -min 0   $east_out

set_input_delay  {*}$outside -max 490 $south_in
set_input_delay  {*}$outside -min 0   $south_in
set_output_delay {*}$outside -max 490 $south_out
set_output_delay {*}$outside -min 0   $south_out

# ----------------------------------------------------------------------------
# Asynchronous and static inputs
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters through the two-stage synchronizer (the
# bypass mux in shift mode). A zero input delay only gives the port an arrival,
# so that the bound of one clock period of wire to the first stage is timed.
# Hold does not apply to an asynchronous input.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

if {$mode eq "flow"} {
    # test_mode is static in every mode and held by case analysis at sign-off.
    # The flow leaves it free, so it is bounded the same way as rst_n.
    set_input_delay 0 -clock clk [get_ports test_mode]
    set_max_delay 888.889 -ignore_clock_latency -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

if {$mode eq "flow"} {
    # Scan inputs act only under the 5 ns shift clock, where sign-off times
    # them in mode shift. The flow runs at the func period, so they get five
    # cycles for setup and keep their hold check at the launch edge.
    set_multicycle_path -setup 5 -from [get_ports {scan_en scan_in[*]}]
    set_multicycle_path -hold 4 -from [get_ports {scan_en scan_in[*]}]
}

if {$mode eq "func"} {
    # Mode func holds scan_en at 0, so every scan flop loads D and no value
    # on scan_in reaches a register. scan_in reaches nothing but SI pins of
    # scan flops and the partitions' scan_in pins, and every SE pin is driven
    # from scan_en through buffers alone: scripts/scan_shift.py proves both
    # on each final netlist (check-scan-shift), and fails on a netlist with
    # one D driven from scan_in (check-sim-bad). Mode shift times these paths.
    set_false_path -from [get_ports {scan_in[*]}]
}

if {$mode ne "shift"} {
    # scan_out is sampled only while shifting at 5 ns, which mode shift times.
    # In the other modes the last flop of a chain still drives it every cycle,
    # so it gets five cycles for setup and keeps its hold check.
    set_multicycle_path -setup 5 -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold 4 -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
