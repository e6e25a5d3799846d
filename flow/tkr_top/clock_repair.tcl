# ============================================================================
# clock_repair.tcl
# Partition clock alignment, port budgets and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# The tree builder grows one tree on each spine and one behind each clock
# gate (clock_trunk.tcl), and balances none against another. A register
# behind a gate is clocked after the gate and its own tree, up to 110 ps
# after a free register on the same spine. The top's registers therefore
# fall into groups: those behind each outermost clock gate, and the free
# ones on each leaf net. Every group that is early against the latest
# group's mean gets delay buffers, in front of its gate's clock pin or in
# front of its registers on the leaf net.

set group_cell $::env(GROUP_CLOCK_DELAY_CELL)
set group_tolerance 6.0
set group_limit 24

# The outermost clock gate above a clock net, or "" for a free leaf
proc gate_above {net} {
    set name [$net getName]
    if {[info exists ::gate_of_net($name)]} {
        return $::gate_of_net($name)
    }
    set gate ""
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input ne "NULL"} {
            set gate [gate_above [$input getNet]]
            if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
                set gate [$inst getName]
            }
        }
    }
    set ::gate_of_net($name) $gate
    return $gate
}

proc group_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_pin_arrival $pin slow]}]
    }
    return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------
# Branch nets of the tree can reach loads 80 to 160 um from their driver.
# In r21 such nets gave 85 to 141 ps of slew at TT on 120 clock pins,
# against the limit of 60 ps, and a trunk net of 148 um clocked a reset
# register 135 ps after its launch at FF. Each clock net whose estimated
# slew at SS exceeds clock_slew_target is split: its loads are cut into
# clusters no wider than clock_cluster_span, and a cluster farther than
# clock_reach from the driver gets a repeater clock_reach short of it. The
# round repeats until no net is over, before the groups are balanced.
set ::clock_slew_target  50.0
set ::clock_cluster_span 40.0
set ::clock_reach        50.0
set ::clock_repeater     $::env(CLOCK_REPEATER_CELL)

proc load_clusters {loads span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || max($width, $height) <= $span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_clusters [lrange $sorted 0 [expr {$half - 1}]] $span] \
                   [load_clusters [lrange $sorted $half end] $span]]
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc repeat_long_clock_nets {} {
    set block [ord::get_db_block]
    set span  [ord::microns_to_dbu $::clock_cluster_span]
    set reach [ord::microns_to_dbu $::clock_reach]
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver NULL
            set loads {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    set pin [sta::find_pin [$iterm getName]]
                    if {$pin eq "NULL"} {
                        error "clock_repair.tcl: no timing pin for [$iterm getName]"
                    }
                    lappend loads [list $pin $x $y]
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
            if {$driver ne "NULL" && [llength $loads] && $worst > $::clock_slew_target} {
                lappend over [list $net $driver $loads $worst]
            }
        }
        if {![llength $over]} break

        set round_added 0
        foreach entry $over {
            lassign $entry net driver loads worst
            lassign [$driver getAvgXY] found dx dy
            set far {}
            set farthest ""
            set farthest_distance 0
            foreach cluster [load_clusters $loads $span] {
                set count [llength $cluster]
                set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]]] / $count)}]
                set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $cluster { lindex $load 2 }]]] / $count)}]
                set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
                if {$distance > $reach} {
                    lappend far [list $cluster $cx $cy $distance]
                } elseif {$distance > $farthest_distance} {
                    set farthest [list $cluster $cx $cy $distance]
                    set farthest_distance $distance
                }
            }

            # A net that is slow only from its load and wire within reach
            # hands its farthest cluster to a repeater at the cluster.
            if {![llength $far] && $farthest_distance > $reach / 2} {
                lappend far $farthest
            }

            # The groups below delay a free leaf in front of its driver, so a
            # net that drives registers keeps none of them beside a repeater:
            # every cluster then gets its own.
            if {[llength $far] && [drives_registers $net]} {
                set far {}
                foreach cluster [load_clusters $loads $span] {
                    set count [llength $cluster]
                    set cx [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $cluster { lindex $load 1 }]]] / $count)}]
                    set cy [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $cluster { lindex $load 2 }]]] / $count)}]
                    lappend far [list $cluster $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
                }
            }
            foreach target $far {
                lassign $target cluster cx cy distance

                # Repeater clock_reach short of the cluster, along x first
                set back [expr {$distance > $reach ? min($reach, $distance / 2) : 0}]
                set along_x [expr {min($back, abs($cx - $dx))}]
                set along_y [expr {$back - $along_x}]
                set x [expr {$cx - ($cx > $dx ? 1 : -1) * $along_x}]
                set y [expr {$cy - ($cy > $dy ? 1 : -1) * $along_y}]
                set pins [lmap load $cluster { lindex $load 0 }]
                insert_buffer -buffer_cell $::clock_repeater -load_pins $pins \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clock_repeater_$::clock_repeater_index
                incr ::clock_repeater_index
                incr round_added
            }
            puts [format "clock_repair.tcl: %s at %.1f ps, %d loads" [$net getName] $worst [llength $loads]]
        }
        puts "clock_repair.tcl: round $round, [llength $over] clock nets over $::clock_slew_target ps, $round_added repeaters"
        incr added $round_added
        if {!$round_added} break
    }
    estimate_parasitics -placement
    return $added
}
set ::clock_repeater_index 0
puts "clock_repair.tcl: [repeat_long_clock_nets] clock repeaters on long wires"

set groups {}
dict for {pin time} [dict get [clock_figures slow] registers] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate [gate_above $net]
    if {$gate ne ""} {
        dict lappend groups [list gate $gate] $pin
    } else {
        dict lappend groups [list leaf [$net getName]] $pin
    }
}
set group_at {}
dict for {group pins} $groups {
    dict set group_at $group [group_mean $pins]
}

# The partition pins at the far ends of the trunk arrive latest, and no
# buffer can make them earlier, so the top's registers are brought to those
# pins plus the partition's register insertion less PART_CLOCK_SKEW if that
# is later than the latest group.
set figures [clock_figures slow]
set latest_pin [tcl::mathfunc::max {*}[dict values [dict get $figures partitions]]]
set group_target [expr {max([tcl::mathfunc::max {*}[dict values $group_at]],
                            $latest_pin + [dict get $figures internal] - $::env(PART_CLOCK_SKEW))}]
puts [format "clock_repair.tcl: %d register groups from %.1f to %.1f ps, latest partition pin %.1f ps, target %.1f ps (slow)" \
    [dict size $groups] [tcl::mathfunc::min {*}[dict values $group_at]] \
    [tcl::mathfunc::max {*}[dict values $group_at]] $latest_pin $group_target]

# Spines
# Each spine is first delayed at its root until its latest group meets the
# target, so that the groups need fewer buffers of their own.
proc spine_above {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[regexp {^(.*)_clk_root$} [$inst getName] -> spine]} { return $spine }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set spine_latest {}
dict for {group pins} $groups {
    set spine [spine_above [[sta::sta_to_db_pin [lindex $pins 0]] getNet]]
    if {$spine eq ""} continue
    set arrival [dict get $group_at $group]
    if {![dict exists $spine_latest $spine] || $arrival > [dict get $spine_latest $spine]} {
        dict set spine_latest $spine $arrival
    }
}
dict for {spine latest} $spine_latest {
    set count [expr {int(floor(($group_target - $latest) / $::env(SPINE_CLOCK_DELAY_STEP)))}]
    set root [$block findInst ${spine}_clk_root]
    set location [lmap value [$root getLocation] { ord::dbu_to_microns $value }]
    for {set added 0} {$added < $count} {incr added} {
        insert_buffer -buffer_cell $::env(PART_CLOCK_DELAY_CELL) -load_pins [get_pins ${spine}_clk_root/A] \
            -location $location -buffer_name ${spine}_clk_delay_$added
    }
    puts [format "clock_repair.tcl: spine %-10s latest group %6.1f ps, %d delay buffers" $spine $latest $count]
}
estimate_parasitics -placement
dict for {group pins} $groups {
    dict set group_at $group [group_mean $pins]
}

# Parasitics are estimated for the whole design between rounds, since a
# new buffer's nets have none until then. Each round gives every early group
# as many buffers as its lateness takes at a buffer's nominal delay, rounded
# down, and the next round tops it up.
set group_step $::env(GROUP_CLOCK_DELAY_STEP)
set group_buffers 0
set group_handles {}
for {set round 0} {$round < 3} {incr round} {
    set added 0
    dict for {group pins} $groups {
        lassign $group kind name
        set arrival [dict get $group_at $group]
        set count [expr {int(floor(($group_target - $arrival) / $group_step))}]
        if {$group_target - $arrival <= $group_tolerance || $count < 1} continue
        if {![dict exists $group_handles $group]} {
            set index [dict size $group_handles]
            if {$kind eq "gate"} {
                set location [[$block findInst $name] getLocation]
            } else {
                set x 0
                set y 0
                foreach pin $pins {
                    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
                    incr x $px
                    incr y $py
                }
                set location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
            }
            dict set group_handles $group [list $index [lmap value $location { ord::dbu_to_microns $value }] 0]
        }
        lassign [dict get $group_handles $group] index location used
        # A free leaf is delayed in front of its leaf buffer, which keeps
        # driving the registers. In r13 the delay buffer drove the leaf's
        # registers itself, and most of the 170 clock pins over the slew
        # limit were on such nets.
        set loads {}
        if {$kind eq "gate"} {
            set loads [get_pins $name/CLK]
        } else {
            set leaf_driver NULL
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
            }
            if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
                set loads [get_pins [$leaf_driver getName]/A]
                set location [lmap value [$leaf_driver getLocation] { ord::dbu_to_microns $value }]
            }
        }
        if {![llength $loads]} {
            set loads [lmap pin $pins { get_pins [get_full_name $pin] }]
        }
        for {set i 0} {$i < $count && $used < $group_limit} {incr i} {
            insert_buffer -buffer_cell $group_cell -load_pins $loads -location $location \
                -buffer_name clk_group_${index}_$used
            incr used
            incr added
        }
        dict set group_handles $group [list $index $location $used]
    }
    estimate_parasitics -placement
    dict for {group pins} $groups {
        dict set group_at $group [group_mean $pins]
    }
    incr group_buffers $added
    puts [format "clock_repair.tcl: round %d, %d buffers, groups from %.1f to %.1f ps (slow)" \
        $round $added [tcl::mathfunc::min {*}[dict values $group_at]] [tcl::mathfunc::max {*}[dict values $group_at]]]
    if {$added == 0} break
}
set group_count [dict size $group_handles]
dict for {group arrival} $group_at {
    if {$arrival - $group_target > $group_tolerance} {
        puts [format "clock_repair.tcl: %s is %.1f ps late against %.1f ps" $group $arrival $group_target]
    }
}
estimate_parasitics -placement
set figures [clock_figures slow]
puts [format "clock_repair.tcl: %d groups delayed by %d buffers, registers %.1f to %.1f ps, mean %.1f ps (slow)" \
    $group_count $group_buffers [dict get $figures earliest] [dict get $figures latest] [dict get $figures mean]]

# ----------------------------------------------------------------------------
# Far sinks
# ----------------------------------------------------------------------------
# The tree builder can leave a few free registers far from the rest of their
# leaf. In r21 three merge registers 130 um apart in the centre column
# channel shared one leaf and, after a long-wire buffer, came 70 to 110 ps
# after the mean. Once the groups are balanced, each free register more
# than far_sink_limit after the mean moves to the nearest free leaf net
# whose registers arrive within far_sink_limit of the mean, and a buffer
# left with no load is removed.
set far_sink_limit 20.0
set figures [clock_figures slow]
set register_times [dict get $figures registers]
set register_mean [dict get $figures mean]
set leaf_nets {}
dict for {pin time} $register_times {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[gate_above $net] ne "" || abs($time - $register_mean) > $far_sink_limit} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaf_nets [$net getName] [[$iterm getInst] getLocation]
        }
    }
}
set far_moved 0
dict for {pin time} $register_times {
    if {$time - $register_mean <= $far_sink_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    if {[gate_above $old_net] ne ""} continue
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set nearest_distance 0
    dict for {name location} $leaf_nets {
        if {$name eq [$old_net getName]} continue
        lassign $location lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "clock_repair.tcl: no free leaf net near [get_full_name $pin]"
    }
    $iterm disconnect
    $iterm connect [$block findNet $nearest]
    incr far_moved
    puts [format "clock_repair.tcl: %s moved from %s to %s (%.1f um), %.1f ps after the mean" \
        [get_full_name $pin] [$old_net getName] $nearest [ord::dbu_to_microns $nearest_distance] \
        [expr {$time - $register_mean}]]

    # Buffers left driving nothing
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set input [$inst findITerm A]
        set net_above [$input getNet]
        puts "clock_repair.tcl: [$inst getName] removed, its net [$net getName] has no load"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $net_above
    }
}
if {$far_moved} {
    estimate_parasitics -placement
}
puts "clock_repair.tcl: [repeat_long_clock_nets] clock repeaters after the far sinks moved"

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# Each partition clock pin has a tap buffer on the trunk (clock_trunk.tcl).
# The partition registers are clocked at the pin's arrival plus their mean
# insertion inside the partition (the views' tkr_part_CORNER.clock). Each
# pin that is early against the top's mean arrival less that insertion,
# plus PART_CLOCK_SKEW, gets delay buffers in front of it, one at a time,
# just north of the pin.
#
# PART_CLOCK_SKEW plans the partitions late on purpose (cts.mk); it is 0.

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
