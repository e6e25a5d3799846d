# ============================================================================
# tkr_part.sdc
# Partition constraints, modes func and shift
# ============================================================================

# SIGNOFF_MODE selects func or shift. Without it (the flow) the functional
# clock is used and scan_en is left free, so that shift paths get hold repair.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "tkr_part.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period(flow)  888.889
set period(func)  888.889
set period(shift) 5000.0

create_clock -name clk -period $period($mode) [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds the scan enable low, which also opens every clock
# gate to its functional enable alone.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# The flow times shift paths at the functional period so that they get hold
# repair. scan_en changes only between shift and capture at the 5 ns shift
# clock, so its setup is checked over five functional periods there.
if {$mode eq "flow"} {
    set_multicycle_path -setup 5 -from [get_ports scan_en]
    set_multicycle_path -hold  4 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------
set west_inputs [get_ports {act_in_* fp4_in_* cand_in_* bank_in_*}]
set east_outputs [get_ports {act_out_* fp4_out_* cand_out_* bank_out_*}]
set north_inputs [get_ports {sel_* rd_* fill_* cfg_* rst_n scan_en scan_in*}]
set north_outputs [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $north_inputs
# write_timing_model counts the clock port's driving cell into every arc, so
# the partition views are written with PART_CLOCK_DRIVER = 0.
set clock_driver 1
if {[info exists ::env(PART_CLOCK_DRIVER)]} {
    set clock_driver $::env(PART_CLOCK_DRIVER)
}
if {$clock_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# East outputs drive the neighbour's input buffer across a 10 um channel.
# The list outputs of the east column also drive the top's merge, 19 to 22
# pins about 40 um away (20.6 fF in r13).
set_load 3.0  $east_outputs
set_load 21.0 [get_ports cand_out_*]
set_load 10.0 $north_outputs

set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# A hop between neighbouring partitions is split into 360 ps in the sender
# (clock to port), 100 ps in the channel and 400 ps in the receiver (port
# to setup), 1.9 ps short of the period less the setup uncertainty.
# For hold, every registered output changes no earlier than 15 ps after the
# mean clock edge (an output -min of -7 ps with the 8 ps uncertainty), and
# inputs count on those 15 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, from the western neighbour's stations
set_input_delay {*}$outside -max 460.0 $west_inputs
set_input_delay {*}$outside -min  15.0 $west_inputs

# East edge, to the eastern neighbour's stations
set_output_delay {*}$outside -max 500.0 $east_outputs
set_output_delay {*}$outside -min  -7.0 $east_outputs

# Channel edge, counts, gather reads, fill, configuration, reset and scan
# from the top column, up to four partitions away
set_input_delay {*}$outside -max 600.0 $north_inputs
set_input_delay {*}$outside -min  15.0 $north_inputs

set_output_delay {*}$outside -max 600.0 $north_outputs
set_output_delay {*}$outside -min  -7.0 $north_outputs
