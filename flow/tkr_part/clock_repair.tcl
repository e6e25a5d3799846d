# ============================================================================
# clock_repair.tcl
# SRAM clocks on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of the nearest register whose clock
# is not gated, so that the SRAM is clocked with the registers around it.
proc ungated {net root} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]] || [$master isSequential]} {
            return 0
        }
        set input NULL
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend leaves [list $x $y $net]
    }
}

set ungated_nets {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin root
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [[$block findInst $inst_name] getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        set pin_x [$box xMin]
        set pin_y [$box yMin]
    }
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best ne "NULL" && $distance >= $best_distance} {
            continue
        }
        set name [$net getName]
        if {![dict exists $ungated_nets $name]} {
            dict set ungated_nets $name [ungated $net $root]
        }
        if {[dict get $ungated_nets $name]} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "clock_repair.tcl: no ungated leaf for $inst_name/$pin"
    }
    $iterm connect $best
    puts [format "clock_repair.tcl: %s/%s on %s, %.1f um away" $inst_name $pin \
        [$best getName] [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
