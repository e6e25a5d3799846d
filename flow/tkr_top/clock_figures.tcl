# ============================================================================
# clock_figures.tcl
# Clock arrival at the top's registers and the partitions
# ============================================================================
# Arrivals are midway between the early and late rising edge, in ps, as the
# port budgets count them. A partition's internal tree is taken from the
# min_clock_tree_path and max_clock_tree_path arcs on the clock pin of its
# Liberty view, and its registers are clocked at the pin's arrival plus the
# middle of the two.

source /opt/signoff/sdc.tcl

proc partition_tree {corner} {
    set path [file join $::env(PART_VIEWS_USED) tkr_part_$corner.lib]
    set text [read [set channel [open $path]]]
    close $channel
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        error "clock_figures.tcl: $path has no clock pin"
    }
    set delays {}
    foreach kind {min max} {
        set arc [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$arc < 0 || ![regexp -start $arc {cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay]} {
            error "clock_figures.tcl: $path has no ${kind}_clock_tree_path on clk"
        }
        lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc clock_pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $at clk $corner]} {
        error "clock_figures.tcl: no clock arrives at [get_full_name $pin] at corner $corner"
    }
    return [expr {[dict get $at clk $corner] * 1e12}]
}

proc clock_figures {corner} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict exists $means $corner]} {
        error "clock_figures.tcl: no propagated arrival at the registers for corner $corner"
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set times {}
    set registers {}
    dict for {pin corners} $pins {
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend times $time
        dict set registers $pin $time
    }
    set partitions {}
    foreach pin [get_pins u_part_*/clk] {
        dict set partitions [get_full_name $pin] [clock_pin_arrival $pin $corner]
    }
    return [dict create \
        mean $mean \
        registers $registers \
        earliest [tcl::mathfunc::min {*}$times] \
        latest [tcl::mathfunc::max {*}$times] \
        partitions $partitions \
        internal [partition_tree $corner]]
}
