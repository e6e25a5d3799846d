# ============================================================================
# vt_eco.tcl
# Setup and slew repair on a routed level by threshold-voltage swaps
# ============================================================================
# A cell takes the next faster threshold flavour of the same master (R to L,
# L to SL). ASAP7's flavours share outline, pins and metal, so no wire moves
# and the routed level keeps every shape that its sign-off passed; only the
# cells' implant layers change in the GDS. Sequential cells and the clock
# network are left alone. A swap that takes the hold slack at a pin of the
# cell below the hold target, at any corner, is taken back.
#
# A cell on a failing setup path is swapped only where it has
# VT_ECO_HOLD_GUARD ps of hold slack at all its pins. No hold repair is made
# here: OpenROAD's search for hold paths crashed once cells had been swapped
# in the session (an edge index out of range).
#
# Inputs (environment): VT_ECO_SOURCE (database), VT_ECO_SPEF, ECO_SDC,
# VT_ECO_SETUP_TARGET, VT_ECO_HOLD_TARGET and VT_ECO_HOLD_GUARD (ps),
# ECO_RESULTS (output folder). Writes ECO_RESULTS/6_1_fill.odb and .sdc, and a table of the
# swaps in REPORTS_DIR/vt_eco_swaps.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_checks.tcl]
read_db $::env(VT_ECO_SOURCE)
set block [ord::get_db_block]

# VT_ECO_SPEF = placement times an unrouted database from placement
# estimates instead, to try the script on an earlier stage.
proc load_parasitics {} {
    if {$::env(VT_ECO_SPEF) eq "placement"} {
        source $::env(LAYER_PARASITICS_FILE)
        estimate_parasitics -placement
        return
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(VT_ECO_SPEF)
    }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
load_parasitics
set_propagated_clock [all_clocks]

set setup_target_ps $::env(VT_ECO_SETUP_TARGET)
set hold_target_ps  $::env(VT_ECO_HOLD_TARGET)
set hold_guard_ps   $::env(VT_ECO_HOLD_GUARD)

# Cells the flow may not use stay out of reach here too
set dont_use_patterns $::env(DONT_USE_CELLS)
proc usable {name} {
    foreach pattern $::dont_use_patterns {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

# The next faster flavour of a master with the same outline and pin names,
# or ""
proc flavour {master} {
    set name [$master getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} { return "" }
    set next [dict get {R L L SL SL ""} $vt]
    if {$next eq ""} { return "" }
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$other eq "NULL" || ![usable [$other getName]]} { return "" }
    if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} { return "" }
    set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    if {$pins ne [lsort [lmap term [$other getMTerms] { $term getName }]]} { return "" }
    return $other
}

# Cells are handled as the timer's instances and reach the database through
# sta::sta_to_db_inst. A cell on a clock net, a sequential cell, or one
# without a faster flavour is not swapped.
proc swappable {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} { return "" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return "" }
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} { return "" }
    }
    return [flavour $master]
}

proc ps {value} { return [format "%.1f" $value] }

# The worst hold slack at any pin of the cell, in ps
proc hold_at {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && abs($slack) < 1e20} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

set ::swaps {}
set ::blocked {}

# Swaps a list of cells one flavour faster, times the level again, and
# takes back, all at once, each swap that left the hold slack at a pin of
# its cell below the target and below where it was. Returns the number
# kept. The incremental update after a swap left the worst slack at -579 ps
# while every path read +32 ps (partition of r19, placement estimate), so
# delays are computed afresh after each batch.
proc swap_round {cells reason} {
    set before {}
    foreach cell $cells {
        set master [[sta::sta_to_db_inst $cell] getMaster]
        dict set before [get_full_name $cell] [list [$master getName] [hold_at $cell]]
    }
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        $inst swapMaster [flavour [$inst getMaster]]
    }
    load_parasitics
    sta::delays_invalid
    set back {}
    foreach cell $cells {
        set name [get_full_name $cell]
        lassign [dict get $before $name] old hold_before
        set hold_after [hold_at $cell]
        if {$hold_after < $::hold_target_ps && $hold_after < $hold_before} {
            lappend back [list $cell $old $hold_before $hold_after]
        } elseif {![dict exists $::swaps $name]} {
            dict set ::swaps $name [list $old $reason $cell]
        }
    }
    foreach entry $back {
        lassign $entry cell old hold_before hold_after
        [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $old]
        dict set ::blocked [get_full_name $cell] 1
        puts "vt_eco.tcl: [get_full_name $cell] back to $old, hold [ps $hold_before] to [ps $hold_after] ps"
    }
    load_parasitics
    sta::delays_invalid
    return [expr {[llength $cells] - [llength $back]}]
}

report_worst_slack -max
report_worst_slack -min
set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
set slew_start [slew_misses]
puts "vt_eco.tcl: [dict size $slew_start] slew misses before"
for {set round 0} {$round < 2} {incr round} {
    set drivers {}
    dict for {name slack} [slew_misses] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set cell_name [get_full_name $cell]
            if {[dict exists $::blocked $cell_name]} continue
            if {[swappable $cell] ne ""} { dict set drivers $cell_name $cell }
        }
    }
    if {![dict size $drivers]} break
    puts "vt_eco.tcl: slew round $round, [swap_round [dict values $drivers] slew] of [dict size $drivers] drivers swapped"
}
set slew_end [slew_misses]
puts "vt_eco.tcl: [dict size $slew_end] slew misses after"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Each round swaps every cell of the data part of each failing path (from
# the launching register's output to the endpoint) one flavour faster.
for {set round 0} {$round < 6} {incr round} {
    # Path ends live only until the next search, and a pin's hold slack
    # starts one, so the paths' output pins are copied out first.
    set outputs {}
    set failing 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $setup_target_ps] {
        incr failing
        foreach pin [[$path path] pins] {
            if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
                lappend outputs $pin
            }
        }
    }
    set cells {}
    foreach pin $outputs {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[dict exists $::blocked $cell_name] || [dict exists $cells $cell_name]} continue
        if {[swappable $cell] ne "" && [hold_at $cell] > $::hold_guard_ps} {
            dict set cells $cell_name $cell
        }
    }
    if {!$failing || ![dict size $cells]} break
    set kept [swap_round [dict values $cells] setup]
    puts [format "vt_eco.tcl: setup round %d, %d failing ends, %d of %d cells swapped, worst setup %s ps" \
              $round $failing $kept [dict size $cells] [ps [sta::worst_slack -max]]]
    if {!$kept} break
}

# ----------------------------------------------------------------------------
# Hold after every swap
# ----------------------------------------------------------------------------
# Each swapped cell with a pin below the hold target goes back, until none
# is left or three passes are done.
for {set pass 0} {$pass < 3} {incr pass} {
    load_parasitics
    sta::delays_invalid
    set back {}
    dict for {name entry} $::swaps {
        lassign $entry old reason cell
        set hold [hold_at $cell]
        if {$hold < $hold_target_ps} { lappend back [list $name $old $cell $hold] }
    }
    if {![llength $back]} break
    foreach entry $back {
        lassign $entry name old cell hold
        [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $old]
        dict unset ::swaps $name
        dict set ::blocked $name 1
        puts "vt_eco.tcl: $name back to $old after all swaps, hold [ps $hold] ps"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
load_parasitics
sta::delays_invalid
report_worst_slack -max
report_worst_slack -min
report_tns
set stream [open $::env(REPORTS_DIR)/vt_eco_swaps.rpt w]
puts $stream "# cell, master before, master after, reason (written by flow/common/vt_eco.tcl)"
dict for {name entry} $::swaps {
    lassign $entry old reason cell
    set master [[sta::sta_to_db_inst $cell] getMaster]
    puts $stream "$name,$old,[$master getName],$reason"
}
close $stream
puts [format "vt_eco.tcl: %d cells swapped, %d taken back; setup %s to %s ps, hold %s to %s ps, slew misses %d to %d" \
          [dict size $::swaps] [dict size $::blocked] \
          [ps $setup_before] [ps [sta::worst_slack -max]] \
          [ps $hold_before] [ps [sta::worst_slack -min]] \
          [dict size $slew_start] [dict size $slew_end]]
if {[sta::worst_slack -min] < $hold_before && [sta::worst_slack -min] < 0} {
    error "vt_eco.tcl: hold went from [ps $hold_before] to [ps [sta::worst_slack -min]] ps"
}
if {[sta::worst_slack -max] < $setup_before && [sta::worst_slack -max] < 0} {
    error "vt_eco.tcl: setup went from [ps $setup_before] to [ps [sta::worst_slack -max]] ps"
}

# Nothing moved, so the placement check must still pass.
check_placement -verbose
file mkdir $::env(ECO_RESULTS)
write_db  $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
