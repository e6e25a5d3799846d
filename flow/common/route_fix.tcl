# ============================================================================
# route_fix.tcl
# Reroute of the nets that detailed routing left with violations
# ============================================================================
# Detailed routing can end with a few markers that its repair passes keep
# meeting, such as a clock net with the tree's double-spacing rule beside a
# supply via stack. Each marker of the final violation report is first
# checked again by the router's checker, afresh on the written database,
# in a box of ROUTE_FIX_CHECK_MARGIN um around it. A marker that this check
# does not find is listed and left: r12's partition ended on one M3 spacing
# marker between VDD and a gated clock net that a fresh check of the whole
# block did not report. Each signal net named by a marker that is found
# again loses its non-default rule and its wires, together with the nets of
# the cells within ROUTE_FIX_NEIGHBOUR_RADIUS um of the marker, and only
# those nets are routed again, with every other wire held. A reroute of the
# whole routed top had 1,746 markers after 48 min for the 5 that it was to
# fix. The database before the fix is kept beside it. Sign-off's routing
# check judges the result either way.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] held_route.tcl]
# The detailed route's database and report, or those of a buffer ECO
set routed $::env(RESULTS_DIR)/5_route.odb
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::env(ROUTE_FIX_SOURCE)]} {
    set routed $::env(ROUTE_FIX_SOURCE)
    set report $::env(ROUTE_FIX_REPORT)
}
set stem [file rootname $routed]
read_db $routed
set block [ord::get_db_block]

if {![file exists $report]} {
    error "route_fix.tcl: no violation report $report"
}
# The markers of a violation report, each a dict of type, nets, box (um)
# and layer
proc route_fix_markers {path} {
    set markers {}
    set source [open $path]
    set marker {}
    while {[gets $source line] >= 0} {
        set line [string trim $line]
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            set marker [dict create type $type nets {}]
        } elseif {[string match "srcs:*" $line]} {
            dict set marker nets [lmap {all name} [regexp -all -inline {net:(\S+)} $line] { set name }]
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            if {![dict size $marker]} {
                error "route_fix.tcl: bbox without a violation type in $path: $line"
            }
            dict set marker box [list $x0 $y0 $x1 $y1]
            dict set marker layer $layer
            lappend markers $marker
            set marker {}
        } elseif {$line ne "" && ![string match "comment*" $line]} {
            error "route_fix.tcl: unparsed line in $path: $line"
        }
    }
    close $source
    return $markers
}

set markers [route_fix_markers $report]
set margin $::env(ROUTE_FIX_CHECK_MARGIN)
set nets {}
set found_boxes {}
set found 0
set index 0
foreach marker $markers {
    lassign [dict get $marker box] x0 y0 x1 y1
    set box [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                              [expr {$x1 + $margin}] [expr {$y1 + $margin}]] { ord::microns_to_dbu $value }]
    set again $::env(REPORTS_DIR)/[file tail $stem]_fix_check_$index.rpt
    drt::check_drc -box $box -output_file $again
    set count [llength [route_fix_markers $again]]
    puts [format "route_fix.tcl: %s on %s at (%s, %s) between %s: %d markers in a fresh check of its box" \
        [dict get $marker type] [dict get $marker layer] $x0 $y0 [join [dict get $marker nets] " and "] $count]
    incr index
    if {$count == 0} {
        continue
    }
    incr found
    lappend found_boxes [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    foreach name [dict get $marker nets] {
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
puts "route_fix.tcl: [llength $markers] markers, $found found again, [dict size $nets] signal nets to reroute"

if {$found == 0} {
    # check_route.py reads the count from this line
    puts "route_fix.tcl: nothing to fix, Number of violations = 0"
    exit 0
}
if {![dict size $nets]} {
    error "route_fix.tcl: the markers found again name no signal net"
}

set radius [ord::microns_to_dbu $::env(ROUTE_FIX_NEIGHBOUR_RADIUS)]
set nets [dict merge [nets_near $found_boxes $radius {}] $nets]
puts "route_fix.tcl: [dict size $nets] nets routed again with their neighbours"

file copy -force $routed ${stem}_before_fix.odb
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

# r18's top stopped here on DRT-1231 at an SE pin without this
source [file join [file dirname [info script]] split_ends.tcl]
remove_split_ends

set left [held_route $nets $::env(REPORTS_DIR)/[file tail $stem]_fix_drc.rpt $::env(ROUTE_FIX_END_ITERATION) \
    ${stem}_fix_unrouted.odb]
# check_route.py reads the count from this line
puts "route_fix.tcl: Number of violations = $left"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $routed
