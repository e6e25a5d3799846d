# ============================================================================
# clock_spread.tcl
# Register clock arrivals of one stage, placed and after a global route
# ============================================================================
# Reads SPREAD_STAGE.odb and reports the registers' clock arrival at each
# corner, in ps: minimum, 5th percentile, mean, 95th percentile and maximum,
# with the latest registers and the buffer that drives each one's leaf net.
# With SPREAD_ROUTE = 1 the block is routed globally first, by the stage's
# own PRE_GLOBAL_ROUTE_TCL and GLOBAL_ROUTE_ARGS, and the clock nets are
# listed by the length of their route guides. The database is not written.
# Run through ORFS: make ... run RUN_SCRIPT=clock_spread.tcl SPREAD_STAGE=4_cts

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SPREAD_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/$::env(SPREAD_STAGE).sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set route [expr {[info exists ::env(SPREAD_ROUTE)] && $::env(SPREAD_ROUTE) eq "1"}]
if {$route} {
    if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
        source $::env(PRE_GLOBAL_ROUTE_TCL)
    }
    pin_access
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    set source "global route"
} else {
    estimate_parasitics -placement
    set source "placement"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
proc percentile {sorted fraction} {
    set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

proc leaf_driver {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return "-"
    }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver]} {
            $pins finish
            return [get_full_name [$other instance]]
        }
    }
    $pins finish
    return "-"
}

lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} {
    error "clock_spread.tcl: no propagated arrival at any register"
}
set corners [dict keys $means]
puts "clock_spread: $::env(SPREAD_STAGE), parasitics from $source, [dict size $pins] register clock pins"
foreach corner $corners {
    set times {}
    dict for {pin at} $pins {
        if {![dict exists $at $corner]} {
            error "clock_spread.tcl: [get_full_name $pin] has no arrival at $corner"
        }
        lappend times [list [expr {[dict get $at $corner] * 1e12}] $pin]
    }
    set times [lsort -real -index 0 $times]
    set values [lmap entry $times {lindex $entry 0}]
    puts [format "clock_spread: %-5s min %.1f p5 %.1f mean %.1f p95 %.1f max %.1f spread %.1f p5-p95 %.1f" \
        $corner [lindex $values 0] [percentile $values 0.05] \
        [expr {[dict get $means $corner] * 1e12}] [percentile $values 0.95] [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] \
        [expr {[percentile $values 0.95] - [percentile $values 0.05]}]]
    foreach entry [lrange [lreverse $times] 0 9] {
        lassign $entry time pin
        puts [format "clock_spread: %-5s late %.1f %s (leaf %s)" $corner $time \
            [get_full_name $pin] [leaf_driver $pin]]
    }
}

# ----------------------------------------------------------------------------
# Clock nets by guide length
# ----------------------------------------------------------------------------
if {$route} {
    set block [ord::get_db_block]
    set lengths {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            incr length [expr {max([$box dx], [$box dy])}]
        }
        lappend lengths [list [ord::dbu_to_microns $length] [$net getName] [llength [$net getITerms]]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $lengths] 0 14] {
        lassign $entry length net_name pin_count
        puts [format "clock_spread: net %.0f um of guides, %d pins, %s" $length $pin_count $net_name]
    }
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
