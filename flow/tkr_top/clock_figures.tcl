# ============================================================================
# clock_figures.tcl
# Clock arrival at the top's registers and the partitions
# ============================================================================
# Arrivals are midway between the early and late rising edge, in ps, as the
# port budgets count them. A partition's registers are clocked at its clock
# pin's arrival plus their mean insertion inside the partition, which the
# partition views give beside each Liberty view (tkr_part_CORNER.clock,
# written by flow/tkr_part/views.tcl). Up to r19 the middle of the Liberty
# view's min and max clock tree paths stood in. Those run to the clock
# gates as well, and their middle only happened to lie near the registers'
# mean (276.2 against 276.9 ps at SS in r19).

source /opt/signoff/sdc.tcl

proc partition_tree {corner} {
    set path [file join $::env(PART_VIEWS_USED) tkr_part_$corner.clock]
    if {![file exists $path]} {
        error "clock_figures.tcl: $path is missing; the partition views give the register insertion there"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^mean_ps ([0-9.]+)$} $text -> mean]} {
        error "clock_figures.tcl: $path has no line mean_ps"
    }
    return $mean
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
