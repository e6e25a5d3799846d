# ============================================================================
# regions.tcl
# Placement regions of the top's logic groups
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set inset [ord::microns_to_dbu $core_inset]
set halo  [ord::microns_to_dbu $partition_halo]

set register_block_height    10.0
set fill_register_width      36.0
set reset_synchronizer_size  12.0
set west_cluster_height      20.0

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each group's registers, found by instance name, must stay in their region,
# and other cells may share it. The regions are made after global placement
# and each register is moved into its region there, ahead of the resizer's
# wire repair and of legalization, whose displacement limit would otherwise
# leave some outside. Given to the global placer, the regions stopped it
# (GPL-0304, no free area left in any region).

# Register block at the south end of the top column
set box(register_block) [list \
    [expr {$east_column_x + $halo}] $inset \
    [expr {$die_width - $inset}] [expr {$first_row + [ord::microns_to_dbu $register_block_height]}]]

# Fill entry register at the north edge, over the channel between columns 1 and 2
set half [ord::microns_to_dbu [expr {$fill_register_width / 2}]]
set box(fill_register) [list \
    [expr {$centre_channel_x - $half}] [expr {$north_row_top + $halo}] \
    [expr {$centre_channel_x + $half}] [expr {$die_height - $inset}]]

# Reset synchronizer at the foot of the centre channel, beside rst_n
set half [ord::microns_to_dbu [expr {$reset_synchronizer_size / 2}]]
set box(reset_synchronizer) [list \
    [expr {$centre_channel_x - $half}] $inset \
    [expr {$centre_channel_x + $half}] [expr {$inset + 2 * $half}]]

# West cluster beside the act_valid, act_first and act_ready pins
set middle [expr {($part_y(0) + $part_height + $part_y(4)) / 2}]
set half [ord::microns_to_dbu [expr {$west_cluster_height / 2}]]
set box(west_cluster) [list \
    $inset [expr {$middle - $half}] \
    [expr {$first_column - $halo}] [expr {$middle + $half}]]

set members(register_block)     {u_regs.*}
set members(fill_register)      {u_fill.entry_* u_fill.u_entry_gate* u_fill.wfill_ready*}
set members(reset_synchronizer) {u_reset.u_sync.*}
set members(west_cluster)       {u_west.*}

foreach name [lsort [array names box]] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box($name)
    set group [odb::dbGroup_create $block $name]
    $region addGroup $group

    lassign $box($name) low_x low_y high_x high_y
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $members($name) {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                set master [$inst getMaster]
                lassign [$inst getLocation] x y
                set x [expr {min(max($x, $low_x), $high_x - [$master getWidth])}]
                set y [expr {min(max($y, $low_y), $high_y - [$master getHeight])}]
                $inst setLocation $x $y
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "regions.tcl: no instance matches $members($name) for $name"
    }
    puts [format "Region %-18s %5d cells in %s um" $name $count \
        [lmap value $box($name) { format %.2f [ord::dbu_to_microns $value] }]]
}
