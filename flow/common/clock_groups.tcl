# ============================================================================
# clock_groups.tcl
# Register groups of a clock tree aligned by delay buffers
# ============================================================================
# The tree builder grows the tree behind each clock gate on its own and
# balances it only coarsely against the free registers, so the registers
# fall into groups: those behind each outermost clock gate, and the free
# ones on each leaf net. Every group that is early against the target gets
# delay buffers, in front of its gate's clock pin or of its leaf buffer's
# input, so that the buffer drives one pin and the leaf keeps its own
# strong driver.

source /opt/signoff/sdc.tcl

proc clock_group_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_group_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return NULL
}

# The outermost clock gate above a clock net, or "" for a free leaf
proc clock_group_gate {net} {
    set name [$net getName]
    if {[info exists ::clock_group_gate_of($name)]} {
        return $::clock_group_gate_of($name)
    }
    set gate ""
    set driver [clock_group_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [clock_group_input $inst]
        if {$input ne "NULL"} {
            set gate [clock_group_gate [$input getNet]]
            if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
                set gate [$inst getName]
            }
        }
    }
    set ::clock_group_gate_of($name) $gate
    return $gate
}

# {group {register pins}} and {group mean arrival in ps} at one corner
proc clock_group_arrivals {corner} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $pins]} {
        error "clock_groups.tcl: no propagated clock arrival at the registers"
    }
    array unset ::clock_group_gate_of
    set groups {}
    set sums {}
    dict for {pin corners} $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set gate [clock_group_gate $net]
        set group [expr {$gate ne "" ? [list gate $gate] : [list leaf [$net getName]]}]
        dict lappend groups $group $pin
        dict lappend sums $group [expr {[dict get $corners $corner] * 1e12}]
    }
    set at [dict map {group values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    return [list $groups $at]
}

# Delays every group that is more than tolerance ps early against the
# latest group, by one buffer per step ps, in up to three rounds.
proc clock_groups_align {cell step tolerance limit corner} {
    set block [ord::get_db_block]
    lassign [clock_group_arrivals $corner] groups at
    set target [tcl::mathfunc::max {*}[dict values $at]]
    puts [format "clock_groups.tcl: %d groups from %.1f to %.1f ps (%s)" [dict size $groups] \
        [tcl::mathfunc::min {*}[dict values $at]] $target $corner]
    set used {}
    set total 0
    for {set round 0} {$round < 3} {incr round} {
        set added 0
        dict for {group arrival} $at {
            set count [expr {int(floor(($target - $arrival) / $step))}]
            if {$target - $arrival <= $tolerance || $count < 1} {
                continue
            }
            lassign $group kind name
            if {$kind eq "gate"} {
                set load [$block findInst $name]
                set pin "$name/CLK"
            } else {
                set driver [clock_group_driver [$block findNet $name]]
                if {$driver eq "NULL" || [clock_group_input [$driver getInst]] eq "NULL"} {
                    continue
                }
                set load [$driver getInst]
                set pin "[$load getName]/[[[clock_group_input $load] getMTerm] getName]"
            }
            set location [lmap value [$load getLocation] { ord::dbu_to_microns $value }]
            set index [expr {[dict exists $used $group] ? [dict get $used $group] : 0}]
            set key [dict size $used]
            for {set i 0} {$i < $count && $index < $limit} {incr i} {
                insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
                    -buffer_name clk_align_${key}_$index
                incr index
                incr added
            }
            dict set used $group $index
        }
        lassign [clock_group_arrivals $corner] groups at
        incr total $added
        puts [format "clock_groups.tcl: round %d, %d buffers, groups from %.1f to %.1f ps (%s)" \
            $round $added [tcl::mathfunc::min {*}[dict values $at]] [tcl::mathfunc::max {*}[dict values $at]] $corner]
        if {$added == 0} {
            break
        }
    }
    return $total
}
