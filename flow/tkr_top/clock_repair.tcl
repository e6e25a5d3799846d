# ============================================================================
# clock_repair.tcl
# Partition clock alignment, port budgets and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# West cluster branch
# ----------------------------------------------------------------------------
# The tree reaches the registers in the west strip last, through a long leaf
# wire, and their act_valid and act_first inputs then needed more hold delay
# than the same inputs have setup slack towards the partitions. The strip's
# registers get a branch of their own instead: a root buffer beside the
# register tree's trunk, a net to the registers that the clock net repair
# buffers, and a tap on the trunk chosen so that they meet the mean arrival.

proc group_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [clock_pin_arrival [get_pins [[$iterm getInst] getName]/CLK] slow]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc clock_trunk {pin} {
    set trunk {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            lappend trunk [list $net 0.0]
            return $trunk
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return {}
        }
        lappend trunk [list $net [clock_pin_arrival [get_pins [$inst getName]/Y] slow]]
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_edge [expr {$first_column - [ord::microns_to_dbu $partition_halo]}]
set west_pins {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lindex [$inst getLocation] 0] >= $strip_edge} continue
    set clock_pin [$inst findITerm CLK]
    if {[llength [clock_trunk [get_pins [$inst getName]/CLK]]]} {
        lappend west_pins $clock_pin
    }
}

set figures [clock_figures slow]
set mean [dict get $figures mean]
set west_at [group_arrival $west_pins]
puts [format "clock_repair.tcl: %d west strip registers at %.1f ps, mean %.1f ps (slow)" \
    [llength $west_pins] $west_at $mean]

if {[llength $west_pins] && $west_at - $mean > 10.0} {
    # The strip's own trunk up to the root of the register tree: the clk
    # pin's net, its repeaters and the tree builder's delay chain
    set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set trunk {}
    foreach entry [clock_trunk [get_pins [[[lindex $west_pins 0] getInst] getName]/CLK]] {
        set driver NULL
        foreach iterm [[lindex $entry 0] getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} {
            lappend trunk [concat $entry [$pin_box xMin] [$pin_box yMax]]
        } elseif {![string match clkbuf* [[$driver getInst] getName]]} {
            lappend trunk [concat $entry [[$driver getInst] getLocation]]
        }
    }

    # Root beside the latest trunk net that leaves the branch time to reach
    # the registers, at the tree's own delay of about 0.9 ps/um, and
    # repeaters along the way to them
    set old_nets {}
    set x_sum 0
    set y_sum 0
    foreach iterm $west_pins {
        lappend old_nets [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    set end_x [expr {$x_sum / [llength $west_pins]}]
    set end_y [expr {$y_sum / [llength $west_pins]}]
    set tap [lindex $trunk end]
    foreach entry $trunk {
        lassign $entry net arrival x y
        set reach [ord::dbu_to_microns [expr {abs($x - $end_x) + abs($y - $end_y)}]]
        if {$arrival + 0.9 * $reach + 20.0 <= $mean} {
            set tap $entry
            break
        }
    }
    lassign $tap tap_net tap_arrival start_x start_y
    set length [expr {abs($start_x - $end_x) + abs($end_y - $start_y)}]
    set stages [expr {int(ceil(double($length) / [ord::microns_to_dbu $::env(WEST_CLOCK_REPEATER_SPACING)]))}]
    set master [[ord::get_db] findMaster $::env(WEST_CLOCK_ROOT_CELL)]
    set input_net NULL
    set west_root NULL
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {double($stage) * $length / $stages}]
        set run [expr {abs($start_x - $end_x)}]
        if {$along <= $run} {
            set x [expr {int($start_x - $along)}]
            set y $start_y
        } else {
            set x $end_x
            set y [expr {int($start_y + ($along - $run) * ($end_y >= $start_y ? 1 : -1))}]
        }
        set repeater [odb::dbInst_create $block $master [expr {$stage == 0 ? "west_clk_root" : "west_clk_repeater_$stage"}]]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        set output_net [odb::dbNet_create $block [expr {$stage == $stages - 1 ? "west_clk" : "west_clk_$stage"}]]
        $output_net setSigType CLOCK
        [$repeater findITerm Y] connect $output_net
        if {$stage == 0} {
            set west_root $repeater
            [$repeater findITerm A] connect $tap_net
        } else {
            [$repeater findITerm A] connect $input_net
        }
        set input_net $output_net
    }
    foreach iterm $west_pins {
        $iterm disconnect
        $iterm connect $input_net
    }

    # Leaf buffers that fed only the strip. The resizer refuses to work on
    # parasitics left stale by these edits (EST-0104), so they are estimated
    # again before its next command.
    foreach net [lsort -unique $old_nets] {
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [lindex [$net getITerms] 0]
            if {![$driver isOutputSignal]} break
            set inst [$driver getInst]
            set input [$inst findITerm A]
            set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $next
        }
    }
    estimate_parasitics -placement
    set branch [expr {[group_arrival $west_pins] - $tap_arrival}]
    set added 0
    while {$mean - [group_arrival $west_pins] > 8.0 && $added < 24} {
        insert_buffer -buffer_cell $::env(PART_CLOCK_DELAY_CELL) -load_pins [get_pins west_clk_root/A] \
            -location [list [ord::dbu_to_microns $start_x] [ord::dbu_to_microns $start_y]] \
            -buffer_name west_clk_delay_$added
        incr added
    }
    estimate_parasitics -placement
    puts [format "clock_repair.tcl: west strip branch %.1f ps from %s at %.1f ps and %d delay buffers, registers now at %.1f ps" \
        $branch [$tap_net getName] $tap_arrival $added [group_arrival $west_pins]]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The tree builder balances each partition clock pin against the top's
# registers with the partition's longest internal path, and the pins differ
# by their branches. The partition registers are clocked at the pin's
# arrival plus the middle of the internal tree. Each pin that is early
# against the top's mean arrival less that middle, plus PART_CLOCK_SKEW,
# gets delay buffers in front of it, one at a time, just north of the pin.
#
# PART_CLOCK_SKEW clocks the partitions late on purpose. The valid of each
# activation slot enables the clock gate of the partition's input station,
# whose setup is checked at the partition's early gate clock, and the west
# port's 355 ps leaves that path short. The partition outputs into the top
# have the slack to give.

set delay_cell $::env(PART_CLOCK_DELAY_CELL)
set skew       $::env(PART_CLOCK_SKEW)
set tolerance  4.0
set limit      24

set block [ord::get_db_block]
set figures [clock_figures slow]
set target [expr {[dict get $figures mean] - [dict get $figures internal] + $skew}]
puts [format "clock_repair.tcl: registers at %.1f ps, partition tree %.1f ps, pin target %.1f ps (slow)" \
    [dict get $figures mean] [dict get $figures internal] $target]
dict for {name arrival} [dict get $figures partitions] {
    set inst [$block findInst [file dirname $name]]
    set pin_box [[$inst findITerm clk] getBBox]
    set x [ord::dbu_to_microns [$pin_box xMin]]
    set y [expr {[ord::dbu_to_microns [$pin_box yMax]] + $partition_halo + 0.5}]
    set added 0
    while {$target - $arrival > $tolerance && $added < $limit} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] -location [list $x $y] \
            -buffer_name [format "%s_clk_delay_%d" [$inst getName] $added]
        incr added
        set arrival [clock_pin_arrival [get_pins $name] slow]
    }
    estimate_parasitics -placement
    set arrival [clock_pin_arrival [get_pins $name] slow]
    if {$arrival - $target > $tolerance} {
        puts [format "clock_repair.tcl: %s arrives at %.1f ps, %.1f ps late, and is left" \
            $name $arrival [expr {$arrival - $target}]]
    } else {
        puts [format "clock_repair.tcl: %s at %.1f ps after %d delay buffers" $name $arrival $added]
    }
}

foreach corner {slow fast} {
    set figures [clock_figures $corner]
    dict for {name arrival} [dict get $figures partitions] {
        puts [format "clock_repair.tcl: %-12s %s %6.1f ps, registers inside %6.1f ps, top mean %6.1f ps" \
            $corner $name $arrival [expr {$arrival + [dict get $figures internal]}] [dict get $figures mean]]
    }
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again before timing repair.

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
