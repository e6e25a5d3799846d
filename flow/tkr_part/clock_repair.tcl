# ============================================================================
# clock_repair.tcl
# SRAM clocks on the register tree, then timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each SRAM clock pin is clocked from the leaf of the nearest register whose
# clock is not gated, so that the SRAM is clocked with the registers around
# it.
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
set ::sram_buffers 0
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
    # A clock pin loads 25 fF, so it gets a buffer of its own beside the
    # macro edge that holds it, driven from the input of the leaf buffer
    # found above and so clocked with that leaf's registers.
    set leaf_driver NULL
    foreach leaf_iterm [$best getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set leaf_driver [$leaf_iterm getInst]
        }
    }
    if {$leaf_driver eq "NULL"} {
        error "clock_repair.tcl: leaf [$best getName] has no driving buffer"
    }
    set source_net NULL
    foreach leaf_iterm [$leaf_driver getITerms] {
        if {[$leaf_iterm isInputSignal] && [$leaf_iterm getNet] ne "NULL"} {
            set source_net [$leaf_iterm getNet]
        }
    }
    set buffer_name "sram_clkbuf_[incr ::sram_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] $buffer_name]
    set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net
    set step [ord::microns_to_dbu $::env(SRAM_CLOCK_BUFFER_OFFSET)]
    set edges [list \
        [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $step}] $pin_y] \
        [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $step}] $pin_y] \
        [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $step}]] \
        [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $step}]]]
    set nearest ""
    foreach {distance place} $edges {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            lassign $place buffer_x buffer_y
        }
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts [format "clock_repair.tcl: %s/%s on %s from the input of %s (leaf %s, %.1f um away)" \
        $inst_name $pin $buffer_name [$leaf_driver getName] [$best getName] \
        [ord::dbu_to_microns $best_distance]]
}
global_connect

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# In r12 the gated branches came up to 98 ps before the free registers at
# the tree, and 16 of the 17 port skew misses were one early gate copy.

source $::env(COMMON_DIR)/clock_groups.tcl
set_propagated_clock [all_clocks]
set added [clock_groups_align $::env(GROUP_CLOCK_DELAY_CELL) $::env(GROUP_CLOCK_DELAY_STEP) \
    $::env(GROUP_CLOCK_TOLERANCE) 12 slow]
puts "clock_repair.tcl: $added clock delay buffers"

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
