# ============================================================================
# port_flops_hold.tcl
# List output registers held beside their pins for global placement
# ============================================================================

source [file join [file dirname [info script]] port_flops.tcl]

set block [ord::get_db_block]
set ports [port_flop_ports $block]
lassign [port_flop_box $block $ports] x0 y0 x1 y1
set inset [ord::microns_to_dbu $::env(PORT_FLOP_INSET)]
# The chains keep the order of their pins and are spread evenly over the
# strip's height. Stacked on one spot, the placer's buffering stopped on
# RSZ-2008 (wire step options empty).
set order [lsort -integer -index 1 [lmap bterm $ports {
    list $bterm [[[lindex [$bterm getBPins] 0] getBBox] yMin]
}]]
set count 0
set step [expr {double($y1 - $y0) / [llength $order]}]
set index 0
foreach entry $order {
    set bterm [lindex $entry 0]
    set y [expr {int($y0 + ($index + 0.5) * $step)}]
    incr index
    foreach inst [port_flop_chain $bterm] {
        $inst setLocation [expr {$x1 - $inset}] $y
        $inst setPlacementStatus FIRM
        incr count
    }
}
puts "port_flops_hold.tcl: $count cells held beside [llength $ports] output pins"
