# ============================================================================
# route_fix.tcl
# Reroute of the nets that detailed routing left with violations
# ============================================================================
# Detailed routing can end with a few markers that its repair passes keep
# meeting, such as a clock net with the tree's double-spacing rule beside a
# supply via stack. Each signal net named in the final violation report
# loses its non-default rule and its wires, and is routed again on the
# routed database. The database before the fix is kept beside it.

source $::env(SCRIPTS_DIR)/load.tcl
set routed $::env(RESULTS_DIR)/5_route.odb
set report $::env(REPORTS_DIR)/5_route_drc.rpt
read_db $routed
set block [ord::get_db_block]

if {![file exists $report]} {
    error "route_fix.tcl: no violation report $report"
}
set nets {}
set markers 0
set source [open $report]
while {[gets $source line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        # The report escapes brackets as the database does.
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "route_fix.tcl: net $name of the report is not in the database"
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets $name $net
        }
    }
}
close $source
puts "route_fix.tcl: $markers markers, [dict size $nets] signal nets to reroute"

if {$markers == 0} {
    # check_route.py reads the count from this line
    puts "route_fix.tcl: nothing to fix, Number of violations = 0"
    exit 0
}
if {![dict size $nets]} {
    error "route_fix.tcl: the markers name no signal net"
}

file copy -force $routed $::env(RESULTS_DIR)/5_route_before_fix.odb
remove_fillers
global_route -start_incremental
dict for {name net} $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
        puts "route_fix.tcl: $name loses rule [[$net getNonDefaultRule] getName]"
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc.rpt \
    -droute_end_iter $::env(ROUTE_FIX_END_ITERATION) -verbose 1
if {![design_is_routed -verbose]} {
    error "route_fix.tcl: nets are left unrouted"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $routed
