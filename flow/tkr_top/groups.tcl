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
set west_cluster_height      40.0

# Register block at the south end of the top column
set box(register_block) [list \
    [expr {$east_column_x + $halo}] $inset \
    [expr {$die_width - $inset}] [expr {$first_row + [ord::microns_to_dbu $register_block_height]}]]

# Fill entry register at the north edge, over the channel between columns 1
# and 2, and both fill stations below it in that channel. Each station
# serves a column pair in both rows, so the entry bus runs down the column
# channel on the vertical layers, each station's bus leaves it at the middle
# and north channels, and no row channel carries the entry bus beside a
# station bus.
set half [ord::microns_to_dbu [expr {$fill_entry_width / 2}]]
set box(fill_entry) [list \
    [expr {$centre_channel_x - $half}] [expr {$north_row_top + $halo}] \
    [expr {$centre_channel_x + $half}] [expr {$die_height - $inset}]]
set box(fill_stations) [list \
    [expr {$part_x(1) + $part_width + $halo}] [expr {$part_y(5) + $halo}] \
    [expr {$part_x(2) - $halo}] [expr {$north_row_top - $halo}]]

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

# The legalizer keeps every other cell out of a region, so the stations,
# whose column channel also holds the tie cells of the partitions' unused
# inputs, are only held during global placement and get no region.
set regions {register_block fill_entry reset_synchronizer west_cluster}

set members(register_block)     {u_regs.*}
set members(fill_entry)         {u_fill.entry_* u_fill.u_entry_gate* u_fill.wfill_ready*}
set members(fill_stations)      {u_fill.fill_* u_fill.g_station* u_fill.tail_*}
set members(reset_synchronizer) {u_reset.u_sync.*}
set members(west_cluster)       {u_west.*}

proc group_members {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
