# ============================================================================
# pins.tcl
# Edge pins of the partition on the top's tracks
# ============================================================================

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# Pins are 0.192 um long, which meets the minimum area on M4 to M6.
set pin_length 0.192
set pin_width(M4) 0.024
set pin_width(M5) 0.024
set pin_width(M6) 0.032

# ----------------------------------------------------------------------------
# Track positions
# ----------------------------------------------------------------------------
# The tracks are the platform's, from the die origin: M4 at y = 0.012 +
# 0.048 k, M6 at y = 0.016 + 0.064 k and M5 at x = 0.012 + 0.048 k (um).
# Every copy is placed R0 with its origin on a 192 nm grid, a whole number
# of all three pitches, so these are the top's tracks too. M3 (36 nm) is
# not, so no pin uses it.
proc track_positions {layer_name axis low high} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set positions {}
    set coordinates [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    foreach coordinate $coordinates {
        set micron [ord::dbu_to_microns $coordinate]
        if {$micron >= $low && $micron <= $high} {
            lappend positions $micron
        }
    }
    return $positions
}

# Straps of the grid (pdn.tcl) stand on the same layers, so their pairs are
# kept clear with 0.1 um to spare.
proc strap_free {position strap origin} {
    lassign $strap width spacing pitch offset
    set pair [expr {2 * $width + $spacing}]
    set from [expr {$position - $origin - $offset + 0.1}]
    set phase [expr {$from - floor($from / $pitch) * $pitch}]
    return [expr {$phase > $pair + 0.2}]
}

proc edge_slots {low high core_y} {
    set slots {}
    foreach y [track_positions M4 y $low $high] {
        lappend slots [list $y M4]
    }
    foreach y [track_positions M6 y $low $high] {
        if {[strap_free $y $::env(PART_M6_STRAP) $core_y]} {
            lappend slots [list $y M6]
        }
    }
    return [lsort -real -index 0 $slots]
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------
# Each group takes four positions per bit, one per slot, so that slot s of
# an input and slot s of the output that it feeds in the next copy stand at
# the same height. Groups run south to north: act next to the ring, then
# fp4, cand and bank.
set edge_groups {
    act  {act_in  act_out}  {{valid 1} {data 128}}
    fp4  {fp4_in  fp4_out}  {{valid 1} {last 1} {data 32} {scale 8}}
    cand {cand_in cand_out} {{valid 1} {value 16} {index 9}}
    bank {bank_in bank_out} {{data 256}}
}

set positions {}
foreach {group prefixes fields} $edge_groups {
    set bits {}
    foreach field $fields {
        lassign $field name width
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits [list $name $width $bit]
        }
    }
    foreach bit $bits {
        lassign $bit name width index
        for {set slot 0} {$slot < 4} {incr slot} {
            lappend positions [list $prefixes $name $width $index $slot]
        }
    }
}

# Each position carries one wire across the partition. Beside the weight
# banks only M6 is left for it (the SRAMs block M1 to M4), so that band
# takes PART_SRAM_BAND_SHARE of its M6 tracks and the rest stand above it.
# The banks stand on the first multiple of 2.16 um in the core (macros.tcl).
set sram_master [[ord::get_db] findMaster fakeram_256x128]
set sram_y [expr {ceil($core_y / 2.16 - 1e-6) * 2.16}]
set band_top [expr {$sram_y + [ord::dbu_to_microns [$sram_master getHeight]] + $::env(MACRO_ROWS_HALO_Y)}]
set low_slots  [edge_slots 1.0 $band_top $core_y]
set high_slots [edge_slots $band_top [expr {$die_height - 1.0}] $core_y]

set count [llength $positions]
set low_count [expr {int(($band_top - 1.0) / 0.064 * $::env(PART_SRAM_BAND_SHARE))}]
set high_count [expr {$count - $low_count}]
if {$low_count > [llength $low_slots] || $high_count > [llength $high_slots]} {
    error "pins.tcl: $count edge positions need more than [llength $low_slots] +\
        [llength $high_slots] tracks"
}
puts [format "pins.tcl: %d positions below %.2f um on %d tracks, %d above on %d tracks" \
    $low_count $band_top [llength $low_slots] $high_count [llength $high_slots]]

set placed 0
for {set position 0} {$position < $count} {incr position} {
    lassign [lindex $positions $position] prefixes name width index slot
    if {$position < $low_count} {
        set track [lindex $low_slots [expr {int(($position + 0.5) * [llength $low_slots] / $low_count)}]]
    } else {
        set track [lindex $high_slots [expr {int(($position - $low_count + 0.5) * \
            [llength $high_slots] / $high_count)}]]
    }
    lassign $track y layer
    foreach prefix $prefixes x [list 0.0 $die_width] {
        # Slot-wide fields are one port bit per slot, the rest are slices.
        if {$width == 1} {
            set port "${prefix}_${name}\[$slot\]"
        } else {
            set port "${prefix}_${name}\[[expr {$slot * $width + $index}]\]"
        }
        if {[$block findBTerm $port] eq "NULL"} {
            continue
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] \
            -pin_size [list $pin_length $pin_width($layer)] -force_to_die_boundary
        incr placed
    }
}

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
# Counts and configuration to the west, gather reads and fill to the east
# over the weight banks, the clock in the middle.
set north_ports {scan_in[0] scan_out[0] sel_valid}
foreach {name width} {sel_count 5 cfg_beats 7} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend north_ports "$name\[$bit\]"
    }
}
lappend north_ports rst_n scan_en
foreach {name width} {rd_valid 2 rd_row 16} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend north_ports "$name\[$bit\]"
    }
}
lappend north_ports fill_valid
foreach {name width} {fill_addr 9 fill_data 128} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend north_ports "$name\[$bit\]"
    }
}
lappend north_ports {scan_in[1]} {scan_out[1]}
set north_ports [linsert $north_ports [expr {[llength $north_ports] / 2}] clk]

set columns {}
foreach x [track_positions M5 x 2.0 [expr {$die_width - 2.0}]] {
    if {[strap_free $x $::env(PART_M5_STRAP) $core_x]} {
        lappend columns $x
    }
}
set count [llength $north_ports]
if {$count > [llength $columns]} {
    error "pins.tcl: $count north pins need more than [llength $columns] tracks"
}
for {set position 0} {$position < $count} {incr position} {
    set port [lindex $north_ports $position]
    if {[$block findBTerm $port] eq "NULL"} {
        error "pins.tcl: no port $port"
    }
    set x [lindex $columns [expr {int(($position + 0.5) * [llength $columns] / $count)}]]
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] \
        -pin_size [list $pin_width(M5) $pin_length] -force_to_die_boundary
    incr placed
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set ports [llength [$block getBTerms]]
puts "pins.tcl: $placed of $ports ports placed"
if {$placed != $ports} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            puts "pins.tcl: [$bterm getName] has no place"
        }
    }
    error "pins.tcl: [expr {$ports - $placed}] ports have no place"
}
