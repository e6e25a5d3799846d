# ============================================================================
# macros.tcl
# SRAM placement along the south edge
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != 2} {
        error "macros.tcl: [llength $found] instances of $master_name, two expected"
    }
    set sorted {}
    foreach entry [lsort -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

# x on 0.432 um (sites and M5 tracks). y on 2.16 um (rows and M4 tracks),
# which puts the SRAM pins on the M4 tracks.
proc place_sram {inst x y orient} {
    set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
    set y [expr {ceil($y / 2.16 - 1e-6) * 2.16}]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macros.tcl: %-36s %-20s %-3s at %8.3f %8.3f" \
        [$inst getName] [[$inst getMaster] getName] $orient $x $y]
    return [expr {$x + [macro_width $inst]}]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Three channels of rows face the SRAM pins: the west one holds the act
# stations and the ring's write side, the middle one the ring's read side
# and the weight bank 0 port, the east one bank 1 and the bank stations.
# Width beyond the SRAMs and the three least channels is shared out evenly.
lassign [macros_of fakeregfile_128x64] ring_low ring_high
lassign [macros_of fakeram_256x128] bank_0 bank_1
set sram_width 0.0
foreach inst [list $ring_low $ring_high $bank_0 $bank_1] {
    set sram_width [expr {$sram_width + [macro_width $inst]}]
}
set least_channel $::env(PART_MACRO_CHANNEL)
set channel [expr {$least_channel + ($core_x1 - $core_x0 - $sram_width - 3 * $least_channel - 1.0) / 3.0}]
if {$channel < $least_channel - 1e-6} {
    error [format "macros.tcl: channels of %.2f um, the core is too narrow" $channel]
}
puts [format "macros.tcl: channels of %.2f um" $channel]

# ----------------------------------------------------------------------------
# Ring pair
# ----------------------------------------------------------------------------
# Back to back near the west stations, pins facing west and the middle.
set x [place_sram $ring_low [expr {$core_x0 + $channel}] $core_y0 R0]
place_sram $ring_high $x $core_y0 MY

# ----------------------------------------------------------------------------
# Weight pair
# ----------------------------------------------------------------------------
# Back to back toward the east, one R0 and one MY, so that both pin edges
# face logic.
set pair_width [expr {[macro_width $bank_0] + [macro_width $bank_1]}]
set x [place_sram $bank_0 [expr {$core_x1 - $channel - $pair_width - 0.5}] $core_y0 R0]
place_sram $bank_1 $x $core_y0 MY

# ----------------------------------------------------------------------------
# Narrow gaps
# ----------------------------------------------------------------------------
# Row pieces narrower than a channel between a macro and the core edge or
# the next macro get little use, so they are blocked.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

proc block_gap {x0 y0 x1 y1} {
    if {$x1 - $x0 <= 0.001 || $y1 - $y0 <= 0.001} {
        return
    }
    if {$x1 - $x0 < $::env(PART_MACRO_CHANNEL) - 1e-6} {
        odb::dbBlockage_create [ord::get_db_block] \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        puts [format "macros.tcl: blocked gap %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
    }
}

foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set west $core_x0
    set east $core_x1
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$other eq $box} {
            continue
        }
        if {$oy0 < $y1 && $oy1 > $y0} {
            if {$ox1 <= $x0} { set west [expr {max($west, $ox1)}] }
            if {$ox0 >= $x1} { set east [expr {min($east, $ox0)}] }
        }
    }
    # Gaps between macros that share a side are counted once.
    if {$west == $core_x0} {
        block_gap $west $y0 $x0 $y1
    }
    block_gap $x1 $y0 $east $y1
}
