# ============================================================================
# pins.tcl
# Top-level pin placement by edge and data flow
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set pin_depth 0.4
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}
set track(M6) {0.016 0.064}
set width(M4) 0.024
set width(M5) 0.024
set width(M6) 0.032

proc on_track {position offset pitch} {
    return [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
}

proc place_edge_pin {name edge layer position width depth die_width die_height} {
    switch $edge {
        west  { set location [list 0 $position];  set size [list $depth $width] }
        east  { set location [list $die_width $position];  set size [list $depth $width] }
        south { set location [list $position 0];  set size [list $width $depth] }
        north { set location [list $position $die_height];  set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

set die_um_width  [ord::dbu_to_microns $die_width]
set die_um_height [ord::dbu_to_microns $die_height]

# ----------------------------------------------------------------------------
# West: activations, in the order of the column-0 input pins
# ----------------------------------------------------------------------------
# act_data[128p+j] enters partition p's slice on act_in slot p % 4 of column
# 0 in row p / 4, through a west station flop. The ports keep the order and
# layer of those partition pins, spread to act_spread times their height
# range and clear of the west cluster's box, because the station flops and
# port buffers follow them. Level with the partition pins, they packed the
# strip beside each row's lowest 66 um to 97% and the tree's legalization
# failed. Spread over the whole row, the wires back to the partition pins
# overflowed the strip at global route (r21).

set cluster_half [expr {$west_cluster_height / 2 + 1.0}]
set cluster_low  [expr {[ord::dbu_to_microns $west_cluster_y] - $cluster_half}]
set cluster_high [expr {[ord::dbu_to_microns $west_cluster_y] + $cluster_half}]

for {set row 0} {$row < 2} {incr row} {
    set row_low  [expr {[ord::dbu_to_microns $part_y([expr {4 * $row}])] + 1.0}]
    set row_high [expr {$row_low + $part_um_height - 2.0}]
    set spans {}
    foreach {low high} [list $row_low [expr {min($row_high, $cluster_low)}] \
                             [expr {max($row_low, $cluster_high)}] $row_high] {
        if {$high > $low} {
            lappend spans $low $high
        }
    }
    set length 0.0
    foreach {low high} $spans {
        set length [expr {$length + $high - $low}]
    }

    # Partition pin heights of the row's 512 ports
    set ports {}
    for {set slice 0} {$slice < 4} {incr slice} {
        set partition [expr {4 * $row + $slice}]
        for {set bit 0} {$bit < 128} {incr bit} {
            set mterm [$part_master findMTerm "act_in_data\[[expr {128 * $slice + $bit}]\]"]
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set height [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            lappend ports [list "act_data\[[expr {128 * $partition + $bit}]\]" \
                [[$box getTechLayer] getName] $height]
        }
    }
    set heights [lmap port $ports { lindex $port 2 }]
    set lowest  [tcl::mathfunc::min {*}$heights]
    set highest [tcl::mathfunc::max {*}$heights]
    set length  [expr {min($length, $act_spread * ($highest - $lowest))}]

    foreach port $ports {
        lassign $port name layer height
        set along [expr {($height - $lowest) / ($highest - $lowest) * $length}]
        foreach {low high} $spans {
            set position [expr {$low + $along}]
            if {$position <= $high} {
                break
            }
            set along [expr {$along - ($high - $low)}]
        }
        place_edge_pin $name west $layer [on_track $position {*}$track($layer)] \
            $width($layer) $pin_depth $die_um_width $die_um_height
    }
}

# Handshake beside the west cluster
set middle [ord::dbu_to_microns $west_cluster_y]
set names {act_valid act_first act_ready}
for {set index 0} {$index < [llength $names]} {incr index} {
    set position [on_track [expr {$middle + ($index - 1) * 0.192}] {*}$track(M4)]
    place_edge_pin [lindex $names $index] west M4 $position $width(M4) $pin_depth $die_um_width $die_um_height
}

# ----------------------------------------------------------------------------
# North: weight fill, centred on the channel between columns 1 and 2
# ----------------------------------------------------------------------------

set names [list wfill_valid wfill_ready]
for {set bit 0} {$bit < 12} {incr bit} { lappend names "wfill_addr\[$bit\]" }
for {set bit 0} {$bit < 128} {incr bit} { lappend names "wfill_data\[$bit\]" }
set spacing 0.096
set first [expr {[ord::dbu_to_microns $centre_channel_x] - ([llength $names] - 1) * $spacing / 2}]
for {set index 0} {$index < [llength $names]} {incr index} {
    set position [on_track [expr {$first + $index * $spacing}] {*}$track(M5)]
    place_edge_pin [lindex $names $index] north M5 $position $width(M5) $pin_depth $die_um_width $die_um_height
}

# ----------------------------------------------------------------------------
# East: the pin order handed to the matrix-engine side (east_pins.csv)
# ----------------------------------------------------------------------------

set table [open [file join [file dirname [info script]] east_pins.csv]]
set east {}
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "order,*" $line]} continue
    lassign [split $line ,] order name group layer
    lappend east [list $name $layer]
}
close $table

set design_east {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(fp4|side|row)_} [$bterm getName]]} { lappend design_east [$bterm getName] }
}
set table_east {}
foreach entry $east { lappend table_east [lindex $entry 0] }
if {[lsort $design_east] ne [lsort $table_east]} {
    error "pins.tcl: east_pins.csv does not list exactly the design's fp4_*, side_* and row_* ports"
}

set bottom [ord::dbu_to_microns $part_y(0)]
set step [expr {([ord::dbu_to_microns $north_row_top] - $bottom) / [llength $east]}]
set pin_report [open $::env(REPORTS_DIR)/east_pins.rpt w]
puts $pin_report "# East pins of tkr_top as placed: order, pin, layer, y (um)"
for {set index 0} {$index < [llength $east]} {incr index} {
    lassign [lindex $east $index] name layer
    set position [on_track [expr {$bottom + ($index + 0.5) * $step}] {*}$track($layer)]
    place_edge_pin $name east $layer $position $width($layer) $pin_depth $die_um_width $die_um_height
    puts $pin_report [format "%4d  %-16s %s %9.3f" $index $name $layer $position]
}
close $pin_report

# ----------------------------------------------------------------------------
# South: register port, scan, clock and reset
# ----------------------------------------------------------------------------

proc south_row {names centre spacing die_width die_height} {
    set first [expr {$centre - ([llength $names] - 1) * $spacing / 2}]
    for {set index 0} {$index < [llength $names]} {incr index} {
        set position [expr {0.012 + round(($first + $index * $spacing - 0.012) / 0.048) * 0.048}]
        place_edge_pin [lindex $names $index] south M5 $position 0.024 0.4 $die_width $die_height
    }
}

# Register port and the top's own chains under the register block
set names {reg_req reg_write}
for {set bit 0} {$bit < 8} {incr bit} { lappend names "reg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend names "reg_wdata\[$bit\]" }
lappend names reg_ack reg_error
for {set bit 0} {$bit < 32} {incr bit} { lappend names "reg_rdata\[$bit\]" }
lappend names {scan_in[16]} {scan_in[17]} {scan_out[16]} {scan_out[17]}
set top_column_centre [ord::dbu_to_microns [expr {($east_column_x + $die_width) / 2}]]
south_row $names $top_column_centre 0.096 $die_um_width $die_um_height

# Partition chains in the channel west of their column
for {set column 0} {$column < 4} {incr column} {
    set names {}
    foreach partition [list $column [expr {$column + 4}]] {
        foreach port {scan_in scan_out} {
            lappend names "$port\[[expr {2 * $partition}]\]" "$port\[[expr {2 * $partition + 1}]\]"
        }
    }
    if {$column == 0} {
        set centre [expr {[ord::dbu_to_microns $part_x(0)] / 2}]
    } else {
        set centre [ord::dbu_to_microns [expr {($part_x([expr {$column - 1}]) + $part_width + $part_x($column)) / 2}]]
    }
    if {$column == 2} {
        # The centre channel also takes clk and the static inputs
        set centre [expr {$centre + 2.0}]
    }
    south_row $names $centre 0.192 $die_um_width $die_um_height
}

# Clock, reset and test controls at the foot of the centre channel
south_row {test_mode rst_n clk scan_en} [expr {[ord::dbu_to_microns $centre_channel_x] - 1.5}] 0.384 \
    $die_um_width $die_um_height
