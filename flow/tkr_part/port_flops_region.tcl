# ============================================================================
# port_flops_region.tcl
# List output registers kept in a strip along the east edge
# ============================================================================
# Run after global placement, ahead of the resizer and legalization. The
# port buffers are in the chains by now, and stay with their registers.

source [file join [file dirname [info script]] port_flops.tcl]

set block [ord::get_db_block]
set ports [port_flop_ports $block]
lassign [port_flop_box $block $ports] x0 y0 x1 y1

set region [odb::dbRegion_create $block port_flops]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $block port_flops]
$region addGroup $group
set count 0
foreach bterm $ports {
    foreach inst [port_flop_chain $bterm] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
        $inst setPlacementStatus PLACED
    }
}
puts [format "port_flops_region.tcl: %d cells in %.2f %.2f %.2f %.2f um" $count \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
