# ============================================================================
# route_eco.tcl
# Slew and hold repair on a routed level by new buffers
# ============================================================================
# A slew miss far from its driver comes from the wire's own resistance,
# which a stronger driver does not reduce. Each net with load pins over the
# limit therefore gets one buffer for exactly those pins, placed halfway
# along the routed path to the farthest of them. An endpoint under the hold
# target at the fast corner gets delay buffers beside its pin. The changed
# nets are then routed again with every other wire held as it was.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_checks.tcl]
source [file join [file dirname [info script]] held_route.tcl]
read_db $::env(ROUTE_ECO_SOURCE)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

proc load_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
load_parasitics $::env(ROUTE_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
load_parasitics $::env(ROUTE_ECO_SPEF)
set_propagated_clock [all_clocks]

proc ps {value} { return [format "%.1f" $value] }

report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]
set misses_before [slew_misses]
report_check_types -max_slew -violators
set hold_target $::env(ROUTE_ECO_HOLD_TARGET)
set hold_before_misses [hold_misses $hold_target]
puts "route_eco.tcl: [dict size $misses_before] slew misses, [dict size $hold_before_misses] endpoints under the hold target of $hold_target ps"

# Nets on which a load under 0 ps of setup slack at SS sees a slew more
# than ROUTE_ECO_SETUP_WIRE ps above its driver's, each with those loads.
# Such a rise comes from the wire's resistance, and the wire's delay grows
# with the square of its length, so a repeater halfway takes most of it
# back. r22's first global route took net15139 to u_part_4/rd_valid[0] over
# 846 um of guides for 224 um between its pins, 464 ps of wire at SS.
set setup_wire $::env(ROUTE_ECO_SETUP_WIRE)
set long_wires {}
if {$setup_wire > 0} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set driver NULL
        set failing {}
        foreach iterm [$net getITerms] {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL"} continue
            if {[$iterm isOutputSignal]} {
                set driver $pin
            } elseif {[$iterm isInputSignal] && [get_property $pin slack_max] < 0} {
                lappend failing $pin
            }
        }
        if {$driver eq "NULL" || ![llength $failing]} continue
        set loads {}
        set rise 0.0
        foreach pin $failing {
            set pin_rise [expr {[get_property $pin slew_max] - [get_property $driver slew_max]}]
            if {$pin_rise > $setup_wire} {
                lappend loads [get_full_name $pin]
                set rise [expr {max($rise, $pin_rise)}]
            }
        }
        if {[llength $loads]} {
            dict set long_wires [$net getName] $loads
            puts [format "route_eco.tcl: %s, slew %.1f ps above its driver's at %d loads under 0 ps of setup slack" \
                [$net getName] $rise [llength $loads]]
        }
    }
}

if {![dict size $misses_before] && ![dict size $hold_before_misses] && ![dict size $long_wires]} {
    error "route_eco.tcl: no slew, hold or setup miss to repair in $::env(ROUTE_ECO_SOURCE)"
}

# ----------------------------------------------------------------------------
# Failing pins by net
# ----------------------------------------------------------------------------
set repairs {}
dict for {name slack} $misses_before {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "route_eco.tcl: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    set net_name [[sta::sta_to_db_net $net] getName]
    set loads [list $pin]

    # A driver over the limit hands every load of its net to the repeater
    if {[get_property $pin direction] ne "input"} {
        set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    foreach load $loads {
        set load_name [get_full_name $load]
        if {![dict exists $repairs $net_name] || $load_name ni [dict get $repairs $net_name]} {
            dict lappend repairs $net_name $load_name
        }
    }
}

dict for {net_name loads} $long_wires {
    foreach load_name $loads {
        if {![dict exists $repairs $net_name] || $load_name ni [dict get $repairs $net_name]} {
            dict lappend repairs $net_name $load_name
        }
    }
}

# ----------------------------------------------------------------------------
# Routed path
# ----------------------------------------------------------------------------
# The net's wire as a graph of its points (x y in dbu). The router writes
# each straight piece as a path of its own, joined to the others at shared
# points (vias) or inside another piece (tees), so every piece is cut at
# each point of the net that lies on it.
proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "route_eco.tcl: [$net getName] has no wire"
    }
    set starts [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set pieces {}
    set points {}
    set previous ""
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $starts} {
            set previous ""
            continue
        }
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } else {
            continue
        }
        dict set points $point 1
        if {$previous ne "" && $previous ne $point} {
            lappend pieces [list $previous $point]
        }
        set previous $point
    }

    set graph {}
    foreach point [dict keys $points] {
        dict set graph $point {}
    }
    foreach piece $pieces {
        lassign $piece start end
        lassign $start x0 y0
        lassign $end x1 y1
        set on {}
        foreach point [dict keys $points] {
            lassign $point x y
            if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                lappend on [list $point [expr {abs($x - $x0) + abs($y - $y0)}]]
            }
        }
        set on [lsort -integer -index 1 $on]
        for {set i 1} {$i < [llength $on]} {incr i} {
            lassign [lindex $on [expr {$i - 1}]] a at
            lassign [lindex $on $i] b bt
            dict lappend graph $a [list $b [expr {$bt - $at}]]
            dict lappend graph $b [list $a [expr {$bt - $at}]]
        }
    }
    return $graph
}

proc nearest_point {graph x y} {
    set best ""
    set best_distance 1e30
    foreach point [dict keys $graph] {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Distances along the wire from one point, and each point's predecessor
proc shortest_paths {graph source} {
    set distance [dict create $source 0]
    set previous {}
    set open [list $source]
    set done {}
    while {[llength $open]} {
        set current [lindex [lsort -real -index 1 [lmap point $open { list $point [dict get $distance $point] }]] 0 0]
        set open [lsearch -all -inline -not -exact $open $current]
        dict set done $current 1
        foreach edge [dict get $graph $current] {
            lassign $edge next length
            if {[dict exists $done $next]} continue
            set through [expr {[dict get $distance $current] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set previous $next $current
            }
        }
    }
    return [list $distance $previous]
}

proc iterm_of {pin_name} {
    return [sta::sta_to_db_pin [get_pins $pin_name]]
}

# Cells cannot stand over a macro, nor in its halo
set macro_boxes {}
set halo [ord::microns_to_dbu 2.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# The point of the wire nearest to halfway from the driver to the farthest
# pin of the list that is clear of the macros, in dbu, with the length of
# the wire to that pin in um. A wire that crosses a macro on the upper
# layers (M4 and up) gets its buffer at one end of the crossing.
proc halfway {net pin_names} {
    set graph [wire_graph $net]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        error "route_eco.tcl: [$net getName] has no driving cell"
    }
    lassign [$driver getAvgXY] found x y
    set source [nearest_point $graph $x $y]
    lassign [shortest_paths $graph $source] distance previous
    set far ""
    set far_length -1
    foreach name $pin_names {
        lassign [[iterm_of $name] getAvgXY] found x y
        set point [nearest_point $graph $x $y]
        if {![dict exists $distance $point]} {
            error "route_eco.tcl: no routed path from the driver of [$net getName] to $name"
        }
        if {[dict get $distance $point] > $far_length} {
            set far $point
            set far_length [dict get $distance $point]
        }
    }

    # Points every 0.5 um along the path, from the far pin back
    set step [ord::microns_to_dbu 0.5]
    set middle [expr {$far_length / 2.0}]
    set best ""
    set best_offset 1e30
    set point $far
    while {$point ne $source} {
        set back [dict get $previous $point]
        lassign $back x0 y0
        lassign $point x1 y1
        set start [dict get $distance $back]
        set length [expr {[dict get $distance $point] - $start}]
        for {set along 0} {$along <= $length} {incr along $step} {
            set x [expr {$x0 + ($length ? ($x1 - $x0) * $along / $length : 0)}]
            set y [expr {$y0 + ($length ? ($y1 - $y0) * $along / $length : 0)}]
            set offset [expr {abs($start + $along - $middle)}]
            if {$offset < $best_offset && ![over_macro $x $y]} {
                set best [list $x $y]
                set best_offset $offset
            }
        }
        set point $back
    }
    if {$best eq ""} {
        error "route_eco.tcl: the wire of [$net getName] has no point clear of the macros"
    }
    return [concat $best [ord::dbu_to_microns $far_length]]
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set planned {}
dict for {net_name pins} $repairs {
    set net [$block findNet $net_name]
    lassign [halfway $net $pins] x y length
    dict set planned $net_name [list $x $y $length $pins]
    puts [format "route_eco.tcl: %s, %d of %d loads over, farthest %.1f um of wire from the driver, buffer at (%.2f, %.2f)" \
        $net_name [llength $pins] [expr {[llength [$net getITerms]] - 1}] $length \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Fillers come out so that the buffers find room, and the global router
# tracks every change from here on, so that the new nets get guides.
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set original {}
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}
set index 0
set buffers {}
dict for {net_name entry} $planned {
    lassign $entry x y length pins
    insert_buffer -buffer_cell $::env(ROUTE_ECO_BUFFER) -load_pins [get_pins $pins] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name slew_buffer_$index -net_name slew_net_$index
    # The resizer may add a number to the names given, so the new cell is
    # found as the one cell that was not there before.
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $original [$inst getName]] && ![dict exists $buffers [$inst getName]]} {
            lappend added [$inst getName]
        }
    }
    if {[llength $added] != 1} {
        error "route_eco.tcl: [llength $added] cells added on $net_name ([join $added { }]), one expected"
    }
    dict set buffers [lindex $added 0] [list $net_name $x $y]
    incr index
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# Delay buffers go in one at a time in front of the endpoint, beside its
# pin, until its hold slack meets the target. A buffer that takes the
# endpoint's setup slack under the guard is taken out again, and the
# endpoint is left as it is. The new nets have no parasitics until the
# extraction at the end, which judges the result.
set hold_cell    $::env(ROUTE_ECO_HOLD_CELL)
set setup_guard  $::env(ROUTE_ECO_SETUP_GUARD)
set hold_limit   $::env(ROUTE_ECO_HOLD_BUFFERS)
set hold_left    {}
set hold_count   0
set hold_buffers {}
set hold_added   {}
dict for {name slack} $hold_before_misses {
    set pin [get_pins $name]
    dict set hold_added $name 0
    if {[get_property $pin direction] ne "input"} {
        dict set hold_left $name "not a load pin"
        continue
    }
    lassign [[iterm_of $name] getAvgXY] found x y
    set added 0
    while {[get_property $pin slack_min] < $hold_target && $added < $hold_limit} {
        set old_net [[iterm_of $name] getNet]
        insert_buffer -buffer_cell $hold_cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_buffer_$hold_count -net_name hold_net_$hold_count
        # The resizer may add a number to the name given, so the new cell
        # is found as the driver of the endpoint's new net.
        set inst NULL
        foreach iterm [[[iterm_of $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
        }
        if {$inst eq "NULL" || ![string match hold_buffer_$hold_count* [$inst getName]]} {
            error "route_eco.tcl: no new cell hold_buffer_$hold_count in front of $name"
        }
        incr hold_count
        if {[get_property $pin slack_max] < $setup_guard} {
            set new_net [[iterm_of $name] getNet]
            [iterm_of $name] disconnect
            [iterm_of $name] connect $old_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $new_net
            dict set hold_left $name "setup guard"
            break
        }
        dict set hold_buffers [$inst getName] [list [$old_net getName] $x $y]
        incr added
    }
    dict set hold_added $name $added
    puts [format "route_eco.tcl: %s hold %s to %s ps after %d buffers" $name [ps $slack] \
        [ps [get_property $pin slack_min]] $added]
}
dict for {name reason} $hold_left {
    puts "route_eco.tcl: $name left ($reason)"
}
set new_cells [dict merge $buffers $hold_buffers]

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set max_move [ord::microns_to_dbu $::env(ROUTE_ECO_MAX_MOVE)]
dict for {buffer_name entry} $new_cells {
    lassign $entry net_name x y
    set inst [$block findInst $buffer_name]
    set box [$inst getBBox]
    set move [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    puts [format "route_eco.tcl: %s placed at (%.2f, %.2f), %.2f um from its plan" $buffer_name \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns $move]]
    if {$move > $max_move} {
        error "route_eco.tcl: $buffer_name moved [ord::dbu_to_microns $move] um in legalization"
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
        error "route_eco.tcl: [$inst getName] left as [$inst getPlacementStatus]"
    }
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Every net on a pin of a new buffer changed its pins. Wires are removed
# before the incremental global route, which otherwise counts them as
# obstructions.
set changed {}
dict for {buffer_name entry} $new_cells {
    foreach iterm [[$block findInst $buffer_name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [$net getName] $net
        }
    }
}
set new_count [dict size $changed]

# In a dense row, the held wires of the neighbours left the new nets no way
# onto their pins: r21's top kept 13 shorts on M2 beside the hold buffers of
# the west strip through 20 passes. The neighbours are routed again too.
set radius [ord::microns_to_dbu $::env(ROUTE_ECO_NEIGHBOUR_RADIUS)]
if {$radius > 0} {
    set boxes {}
    dict for {buffer_name entry} $new_cells {
        set box [[$block findInst $buffer_name] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set changed [dict merge [nets_near $boxes $radius $new_cells] $changed]
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route_eco.tcl: [dict size $changed] nets to route, [expr {[dict size $changed] - $new_count}] of them beside the new cells"
global_route -end_incremental

file mkdir $::env(ECO_RESULTS)
set drc_report $::env(REPORTS_DIR)/route_eco_route_drc.rpt
set markers [held_route $changed $drc_report $::env(ROUTE_ECO_END_ITERATION) $::env(ECO_RESULTS)/6_eco_unrouted.odb]

# Markers left by the route are repaired in a session of its own by
# route_fix.tcl, whose incremental global route gives guides to the held
# neighbours as well. A second route in this session had none for them, and
# r22's top was left with more than 1,000 nets without wires.
if {$markers} {
    puts "route_eco.tcl: $markers routing markers left for route_fix.tcl in $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first
# and takes its final name only once the checks below pass.
set unchecked $::env(ECO_RESULTS)/6_1_fill_unchecked.odb
write_db $unchecked

# ----------------------------------------------------------------------------
# Extracted result
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(REPORTS_DIR)/route_eco.spef
write_spef $spef
load_parasitics $spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
set setup_after [sta::worst_slack -max]
set hold_after  [sta::worst_slack -min]
set misses_after [slew_misses]

set stream [open $::env(REPORTS_DIR)/route_eco_buffers.rpt w]
puts $stream "# buffer, net, pins taken over, wire to the farthest (um), place (um), slew at its input (ps) (written by flow/common/route_eco.tcl)"
dict for {buffer_name entry} $buffers {
    lassign $entry net_name
    lassign [dict get $planned $net_name] x y length pins
    set inst [$block findInst $buffer_name]
    lassign [$inst getLocation] place_x place_y
    set input [get_pins $buffer_name/A]
    puts $stream [format "%s,%s,%s,%.1f,%.2f %.2f,%s" $buffer_name $net_name [join $pins " "] $length \
        [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y] [ps [get_property $input slew_max]]]
}
close $stream

set stream [open $::env(REPORTS_DIR)/route_eco_hold.rpt w]
puts $stream "# endpoint, hold slack before and after (ps), buffers, reason left (written by flow/common/route_eco.tcl)"
set hold_after_misses [hold_misses $hold_target]
dict for {name slack} $hold_before_misses {
    set after [ps [get_property [get_pins $name] slack_min]]
    puts $stream [format "%s,%s,%s,%d,%s" $name [ps $slack] $after [dict get $hold_added $name] \
        [expr {[dict exists $hold_left $name] ? [dict get $hold_left $name] : ""}]]
}
close $stream

puts [format "route_eco.tcl: %d repeaters and %d hold buffers; setup %s to %s ps, hold %s to %s ps, slew misses %d to %d, endpoints under the hold target %d to %d" \
    [dict size $buffers] [dict size $hold_buffers] [ps $setup_before] [ps $setup_after] [ps $hold_before] \
    [ps $hold_after] [dict size $misses_before] [dict size $misses_after] \
    [dict size $hold_before_misses] [dict size $hold_after_misses]]
if {$setup_after < $setup_before && $setup_after < 0} {
    error "route_eco.tcl: setup went from [ps $setup_before] to [ps $setup_after] ps"
}
if {$hold_after < $hold_before && $hold_after < 0} {
    error "route_eco.tcl: hold went from [ps $hold_before] to [ps $hold_after] ps"
}
if {[dict size $misses_before] && [dict size $misses_after] >= [dict size $misses_before]} {
    error "route_eco.tcl: slew misses went from [dict size $misses_before] to [dict size $misses_after]"
}

if {[dict size $hold_before_misses] && [dict size $hold_after_misses] >= [dict size $hold_before_misses]} {
    error "route_eco.tcl: endpoints under the hold target went from [dict size $hold_before_misses] to [dict size $hold_after_misses]"
}

write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
file rename -force $unchecked $::env(ECO_RESULTS)/6_1_fill.odb
