# ============================================================================
# port_flops_hold.tcl
# List output registers held at their pins for global placement
# ============================================================================

source [file join [file dirname [info script]] port_flops.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu $::env(PORT_FLOP_INSET)]
set count 0
foreach bterm [port_flop_ports $block] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    foreach inst [port_flop_chain $bterm] {
        $inst setLocation [expr {[$core xMax] - $inset}] $y
        $inst setPlacementStatus FIRM
        incr count
    }
}
puts "port_flops_hold.tcl: $count cells held beside [llength [port_flop_ports $block]] output pins"
