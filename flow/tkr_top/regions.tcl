# ============================================================================
# regions.tcl
# Placement regions of the top's logic groups
# ============================================================================
# Run after global placement, ahead of the resizer's wire repair and of
# legalization. The channel blockages have served the global placer and
# are taken off, and the group registers that channels.tcl held are
# released, most of them into regions of their boxes, which legalization
# keeps.

source [file join [file dirname [info script]] groups.tcl]

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

foreach name [array names box] {
    if {$name ni $regions} {
        foreach inst [group_members $block $members($name)] {
            $inst setPlacementStatus PLACED
        }
    }
}

foreach name $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box($name)
    set group [odb::dbGroup_create $block $name]
    $region addGroup $group
    set insts [group_members $block $members($name)]
    if {![llength $insts]} {
        error "regions.tcl: no instance matches $members($name) for $name"
    }
    foreach inst $insts {
        $group addInst $inst
        $inst setPlacementStatus PLACED
    }
    puts [format "Region %-18s %5d cells in %s um" $name [llength $insts] \
        [lmap value $box($name) { format %.2f [ord::dbu_to_microns $value] }]]
}
