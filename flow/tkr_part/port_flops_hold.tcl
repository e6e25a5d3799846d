# ============================================================================
# port_flops_hold.tcl
# List output registers held at their pins for global placement
# ============================================================================

source [file join [file dirname [info script]] port_flops.tcl]

set block [ord::get_db_block]
set ports [port_flop_ports $block]
lassign [port_flop_box $block $ports] x0 y0 x1 y1
set inset [ord::microns_to_dbu $::env(PORT_FLOP_INSET)]
set count 0
foreach bterm $ports {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {min(max([$box yMin], $y0), $y1)}]
    foreach inst [port_flop_chain $bterm] {
        $inst setLocation [expr {$x1 - $inset}] $y
        $inst setPlacementStatus FIRM
        incr count
    }
}
puts "port_flops_hold.tcl: $count cells held beside [llength $ports] output pins"
