# ============================================================================
# eco.tcl
# Last setup and hold repairs on a routed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The SPEF is read at each corner, and again after the SDC, whose loads are
# otherwise timed wrongly. New nets get no parasitics, which is close for
# the short hops that this script adds.
proc load_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
load_parasitics

# Searches take ps, path slacks come back in seconds.
set setup_target_ps $::env(ECO_SETUP_TARGET)
set hold_target_ps  $::env(ECO_HOLD_TARGET)
set setup_target [expr {$setup_target_ps * 1e-12}]
set hold_target  [expr {$hold_target_ps * 1e-12}]
set hold_setup_floor [expr {$::env(ECO_HOLD_SETUP_FLOOR) * 1e-12}]
set hold_buffer  $::env(ECO_HOLD_BUFFER)

proc ps {seconds} {
    return [format "%.1f" [expr {$seconds * 1e12}]]
}

proc worst_slack {pin scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -to $pin \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return 1.0
    }
    return [[lindex $paths 0] slack]
}

report_worst_slack -max
report_worst_slack -min

# The incremental router follows only the nets that change after it has
# started, so it starts before the first edit.
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set ::touched_nets {}


# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# On each failing path the driver with the slowest output edge is replaced
# by the next stronger cell of its family, until the path meets the target.
proc stronger {master_name} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> base drive suffix vt]} {
        return ""
    }
    for {set next [expr {$drive + 1}]} {$next <= 16} {incr next} {
        foreach tail [list $suffix f ""] {
            set name "${base}x${next}${tail}_ASAP7_75t_${vt}"
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
    }
    return ""
}

proc touch_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set ::touched_nets [$net getName] 1
        }
    }
}

set resized 0
for {set round 0} {$round < 8} {incr round} {
    # Path ends live only until the next search or edit, so their pins and
    # slacks are copied out first.
    set failing {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100 \
            -endpoint_path_count 1 -slack_max $setup_target_ps] {
        lappend failing [list [$path pin] [$path slack] [[$path path] pins]]
    }
    if {![llength $failing]} {
        break
    }
    foreach entry $failing {
        lassign $entry endpoint slack pins
        set slowest ""
        set slowest_slew 0.0
        # The pins are taken from the endpoint back to the launching
        # register's clock pin, where the data part ends. The endpoint, a
        # register's data pin or a port, is passed over.
        if {[get_full_name [lindex $pins 0]] ne [get_full_name $endpoint]} {
            set pins [lreverse $pins]
        }
        foreach pin [lrange $pins 1 end] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isSequential]} {
                break
            }
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $slowest_slew} {
                set slowest $iterm
                set slowest_pin $pin
                set slowest_slew $slew
            }
        }
        if {$slowest eq ""} {
            continue
        }
        set inst [$slowest getInst]
        set master_name [[$inst getMaster] getName]
        set next [stronger $master_name]
        if {$next eq ""} {
            puts "eco.tcl: setup at [get_full_name $endpoint], no stronger cell for [$inst getName]"
            continue
        }
        replace_cell [get_cells -of_objects $slowest_pin] $next
        touch_nets $inst
        incr resized
        puts "eco.tcl: setup [ps $slack] ps at [get_full_name $endpoint],\
            [$inst getName] $master_name to $next"
    }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Each endpoint under the hold target at FF gets a chain of delay buffers
# in front of its pin, one per ECO_HOLD_STEP of missing slack, if its setup
# slack stays above the floor at ECO_SETUP_COST a buffer. The chains are
# planned from one timing pass and then inserted without timing in between,
# since a split net keeps the SPEF of the old one (and the timer crashed on
# a query after the second split of a net).
set hold_step   [expr {$::env(ECO_HOLD_STEP) * 1e-12}]
set setup_cost  [expr {$::env(ECO_SETUP_COST) * 1e-12}]
set candidates {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_target_ps] {
    lappend candidates [list [$path pin] [$path slack]]
}
set plan {}
foreach entry $candidates {
    lassign $entry pin hold
    set setup [worst_slack $pin slow max]
    set count [expr {int(ceil(($hold_target - $hold) / $hold_step))}]
    if {$setup - $count * $setup_cost < $hold_setup_floor} {
        puts "eco.tcl: hold [ps $hold] ps at [get_full_name $pin] left, setup [ps $setup] ps"
        continue
    }
    lappend plan [list $pin $count $hold]
}

set inserted 0
foreach entry $plan {
    lassign $entry pin count hold
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
        set buffer "eco_hold_$inserted"
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer -net_name ${buffer}_net
        # The buffer may be renamed, so it is found as the pin's new driver.
        foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                touch_nets [$iterm getInst]
            }
        }
        incr inserted
    }
    puts "eco.tcl: hold [ps $hold] ps at [get_full_name $pin], $count buffers"
}
puts "eco.tcl: $resized cells resized, $inserted hold buffers"

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# Long routed nets can break a slew limit that the placement estimate met:
# r11's routed top had 222 pins over the SS limit. repair_design buffers
# them against the extracted parasitics, with ECO_SLEW_MARGIN percent kept
# back for the reroute. It comes last, since a split net keeps the SPEF of
# the old one, and no timing is read after it.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# ----------------------------------------------------------------------------
# Legalize and reroute
# ----------------------------------------------------------------------------
# Wires of every net whose pins changed or moved are removed, so that the
# router takes them up again.
# Cells that the script did not add or resize are locked while the new
# ones are legalized, so that no other net is moved.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
            && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        touch_nets $inst
        lappend changed $inst
    }
}

puts "eco.tcl: [llength $changed] cells changed"

foreach name [dict keys $::touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco.tcl: [dict size $::touched_nets] nets rerouted"
global_route -end_incremental

# The router splits wires where its workers' boxes end, on gcell lines,
# and leaves those ends without extension. Where such an end lies on a pin
# of its own net beyond all of the pin's access points, a later worker that
# starts on that line takes the pin in without an access point and stops on
# DRT-1231. r13's routed top has 152 such nets, one of them at
# u_merge.g_head[5].skip_row_q[4]/SI, where r14's reroute stopped in its
# third pass, whose workers start on that line; r12's partition has 14,
# with both SE pins where its ECO stopped. Their wires are removed, so that
# the router routes them afresh from their guides.
proc remove_split_ends {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set lines_x {}
    foreach x [$grid getGridX] {
        dict set lines_x $x 1
    }
    set lines_y {}
    foreach y [$grid getGridY] {
        dict set lines_y $y 1
    }
    set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set ends {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $paths} {
                set layer [[$decoder getLayer] getName]
            } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y extension
                if {$extension == 0 && ([dict exists $lines_x $x] || [dict exists $lines_y $y])} {
                    lappend ends [list $layer $x $y]
                }
            }
        }
        set hit 0
        foreach iterm [$net getITerms] {
            foreach shape [$iterm getGeometries] {
                lassign $shape shape_layer rect
                foreach end $ends {
                    lassign $end layer x y
                    if {$layer eq [$shape_layer getName] && [$rect xMin] <= $x && $x <= [$rect xMax]
                            && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                        set hit 1
                    }
                }
            }
        }
        if {$hit} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco.tcl: wires of $count nets with split ends on their pins removed"
}

remove_split_ends
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
    error "eco.tcl: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Written as the fill stage of the ECO's own flow variant, whose final
# report extracts it afresh.
file mkdir $::env(ECO_RESULTS)
write_db  $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
