# ============================================================================
# groups.tcl
# Boxes and members of the top's placed logic groups
# ============================================================================
# Each group's registers, found by instance name, must stay in their box.
# Sourced by channels.tcl before global placement and by regions.tcl after.

source [file join [file dirname [info script]] setup.tcl]

set inset [ord::microns_to_dbu $core_inset]
set halo  [ord::microns_to_dbu $partition_halo]

set register_block_height    10.0
set reset_synchronizer_size  12.0

# Register block at the south end of the top column
set box(register_block) [list \
    [expr {$east_column_x + $halo}] $inset \
    [expr {$die_width - $inset}] [expr {$first_row + [ord::microns_to_dbu $register_block_height]}]]

# Fill entry register at the north edge, over the channel between columns 1
# and 2. Station 0 (columns 0 and 1) stands in the north channel over the
# channel between columns 0 and 1, and station 1 (columns 2 and 3) over the
# channel between columns 2 and 3, so that each station's bus runs along
# the north channel for its north-row pair and down its own column channel
# for the south-row pair. With both stations in the centre column channel,
# their north-row buses ran back up beside the entry bus, and with both
# beside the entry, the entry bus and both station buses met in the north
# channel there (2,366 and 745 of overflow at global route).
set half [ord::microns_to_dbu [expr {$fill_entry_width / 2}]]
set station_half [ord::microns_to_dbu [expr {$fill_station_width / 2}]]
set north_low  [expr {$north_row_top + $halo}]
set north_high [expr {$die_height - $inset}]
set box(fill_entry) [list \
    [expr {$centre_channel_x - $half}] $north_low [expr {$centre_channel_x + $half}] $north_high]
foreach {side column} {west 0 east 2} {
    set station_x [expr {($part_x($column) + $part_width + $part_x([expr {$column + 1}])) / 2}]
    set box(fill_station_$side) [list \
        [expr {$station_x - $station_half}] $north_low [expr {$station_x + $station_half}] $north_high]
}

# Reset synchronizer at the foot of the centre channel, beside rst_n
set half [ord::microns_to_dbu [expr {$reset_synchronizer_size / 2}]]
set box(reset_synchronizer) [list \
    [expr {$centre_channel_x - $half}] $inset \
    [expr {$centre_channel_x + $half}] [expr {$inset + 2 * $half}]]

# West cluster beside the act_valid, act_first and act_ready pins
set half [ord::microns_to_dbu [expr {$west_cluster_height / 2}]]
set box(west_cluster) [list \
    $inset [expr {$west_cluster_y - $half}] \
    [expr {$first_column - $halo}] [expr {$west_cluster_y + $half}]]

# Boxes shrink to whole rows and sites, since the legalizer cannot place a
# register that starts off the rows of its region.
set first_site_row [lindex [[ord::get_db_block] getRows] 0]
lassign [$first_site_row getOrigin] row_x row_y
set site_width [[$first_site_row getSite] getWidth]
set row_height [[$first_site_row getSite] getHeight]
foreach name [array names box] {
    lassign $box($name) low_x low_y high_x high_y
    set low_x  [expr {$row_x + int(ceil(double($low_x - $row_x) / $site_width)) * $site_width}]
    set low_y  [expr {$row_y + int(ceil(double($low_y - $row_y) / $row_height)) * $row_height}]
    set high_x [expr {$row_x + int(floor(double($high_x - $row_x) / $site_width)) * $site_width}]
    set high_y [expr {$row_y + int(floor(double($high_y - $row_y) / $row_height)) * $row_height}]
    set box($name) [list $low_x $low_y $high_x $high_y]
}

# The legalizer keeps every other cell out of a region, so the fill entry
# and stations, whose input buffers, clock leaves and long buses need cells
# beside them, are only held during global placement and get no region.
# With a region, the entry's input buffers were legalized just west of it,
# and the wfill buses crossing its edge overflowed the north channel there.
set regions {register_block reset_synchronizer west_cluster}

set members(register_block)     {u_regs.*}
set members(fill_entry)         {u_fill.entry_* u_fill.u_entry_gate* u_fill.wfill_ready*}
set members(fill_station_west) {{^u_fill\.fill_data\\\[(\d|\d\d|1[0-2]\d)\\\]} {^u_fill\.fill_addr\\\[[0-8]\\\]}
                                {^u_fill\.fill_valid\\\[[0145]\\\]} {^u_fill\.g_station\\\[0\\\]} u_fill.tail_*}
set members(fill_station_east) {{^u_fill\.fill_data\\\[(2[5-9]\d|3\d\d)\\\]} {^u_fill\.fill_addr\\\[(1\d|2\d)\\\]}
                                {^u_fill\.fill_valid\\\[[2367]\\\]} {^u_fill\.g_station\\\[1\\\]}}
set members(reset_synchronizer) {u_reset.u_sync.*}
# The west station's data flops stand in the west strip beside the
# act_data pins, outside the cluster's region. Its valid flop stays in the
# cluster, halfway between the two act_in_valid pin groups.
set members(west_cluster)       {{^u_west\.(?!beat_data)}}

# A member is a glob pattern, or a regular expression if it starts with ^
proc group_members {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string index $pattern 0] eq "^" ? [regexp -- $pattern [$inst getName]] : [string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
