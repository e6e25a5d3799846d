# ============================================================================
# gate_clone.tcl
# Clock gates split by location before the clock tree
# ============================================================================
# The tree builder hangs a clock gate early enough that the subtree below it
# meets the other registers, so a gate whose registers spread over the block
# is clocked up to 290 ps before them, and its enable loses that time. Each
# gate with more than CLOCK_GATE_MAX_SINKS registers is therefore replaced by
# copies with the same enable, test enable and clock, one for each group of
# nearby registers. The groups come from halving the registers at the median
# of the longer side of their box until each group is small enough, and each
# copy stands at its group's centre. Every register keeps the same gating
# function, so the logic is unchanged.

# Halves a list of {iterm x y} at the median of its longer side until each
# part holds at most $limit entries and, with CLOCK_GATE_MAX_SPAN set, spans
# at most that many um in x and y. Split by count alone, a copy of r13's
# top held 14 registers over 122 um, which spread 94 ps behind it.
proc gate_clone_split {sinks limit} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
    set wide 0
    if {[info exists ::env(CLOCK_GATE_MAX_SPAN)]} {
        set wide [expr {$span > [ord::microns_to_dbu $::env(CLOCK_GATE_MAX_SPAN)]}]
    }
    if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && !$wide)} {
        return [list $sinks]
    }
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_clone_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [gate_clone_split [lrange $sorted $half end] $limit]]
}

# Splits every clock gate of the block. Returns the number of copies made.
proc gate_clone_all {limit} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set made 0
    foreach gate $gates {
        set out_net [[$gate findITerm GCLK] getNet]
        if {$out_net eq "NULL"} {
            error "gate_clone.tcl: [$gate getName] has no output net"
        }
        set sinks {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {![[[$iterm getInst] getMaster] isSequential]} {
                error "gate_clone.tcl: [$gate getName] drives [[$iterm getInst] getName], not a register"
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "gate_clone.tcl: [[$iterm getInst] getName] is not placed"
            }
            lappend sinks [list $iterm $x $y]
        }
        set groups [gate_clone_split $sinks $limit]
        if {[llength $groups] < 2} {
            continue
        }
        # The first group stays on the gate itself, the others get copies.
        set index 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            if {$index == 0} {
                set copy $gate
            } else {
                set name "[$gate getName]_c$index"
                set copy [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$out_net getName]_c$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach sink $group {
                    set iterm [lindex $sink 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr made
            }
            $copy setLocation $centre_x $centre_y
            $copy setPlacementStatus PLACED
            incr index
        }
        puts [format "gate_clone.tcl: %s split into %d gates for %d registers" \
            [$gate getName] [llength $groups] [llength $sinks]]
    }
    return $made
}
