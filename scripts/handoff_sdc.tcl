# ============================================================================
# handoff_sdc.tcl
# One level's constraints resolved for one mode
# ============================================================================
# Run in sta. Inputs come from the environment (scripts/handoff.mk sets them).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "handoff_sdc: $name is not set"
    }
    return $::env($name)
}

set design  [setting HANDOFF_DESIGN]
set mode    [setting HANDOFF_MODE]
set netlist [setting HANDOFF_NETLIST]
set spef    [setting HANDOFF_SPEF]
set sdc     [setting HANDOFF_SDC]
set lib_dir [setting HANDOFF_LIB_DIR]
set out     [setting HANDOFF_OUT]
set macro_libs [expr {[info exists ::env(HANDOFF_MACRO_LIBS)] ? $::env(HANDOFF_MACRO_LIBS) : ""}]

if {$mode ni {func shift}} { error "handoff_sdc: HANDOFF_MODE is $mode, not func or shift" }
foreach file [concat [list $netlist $spef $sdc] $macro_libs] {
    if {![file readable $file]} { error "handoff_sdc: cannot read $file" }
}

# ----------------------------------------------------------------------------
# Slow corner
# ----------------------------------------------------------------------------
set cell_libs {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SIMPLE 211120.lib.gz
    SEQ    220123.lib
}
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    dict for {group stamp} $cell_libs {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$stamp
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach lib $macro_libs {
    read_liberty $lib
}

read_verilog $netlist
if {![link_design -no_black_boxes $design]} {
    error "handoff_sdc: $design does not link, see the warnings above"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints as sign-off reads them
# ----------------------------------------------------------------------------
# With the tree built, the port budgets are written against the register
# nearest the mean clock arrival (-reference_pin), so the resolved file
# needs no helper of the sign-off installation.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER SS SIGNOFF_ROLE slow] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set arrival [mean_clock_arrival clk]

set written $out.written
write_sdc -no_timestamp -digits 3 $written

set stream [open $written]
set body [read $stream]
close $stream
file delete $written

# Every reference pin must be found again by its name as written. Without
# one, the budgets would count from the clock port instead of the registers.
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
if {![llength $references]} {
    error "handoff_sdc: no port delay of the written SDC counts from a register clock pin"
}
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    if {[llength [get_pins -quiet $name]] != 1} {
        error "handoff_sdc: reference pin $name of the written SDC is not found"
    }
}

set stream [open $out w]
puts $stream "# [file tail $out]: [file tail $sdc] resolved for mode $mode by scripts/handoff_sdc.tcl; do not edit."
puts $stream "# Read at SS with [file tail $spef]. Mean clock arrival at the registers: [format %.1f $arrival] ps."
puts -nonewline $stream $body
close $stream
puts "handoff_sdc: $design $mode, mean clock arrival [format %.1f $arrival] ps at SS,\
      [llength $references] reference pins, $out"
