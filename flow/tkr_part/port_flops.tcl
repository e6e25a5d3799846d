# ============================================================================
# port_flops.tcl
# Output registers of the candidate lists beside their pins
# ============================================================================
# The list outputs leave the partition on the east edge beside the weight
# SRAMs, which block M1 to M4. Placed freely, their registers sat 20 to 58 um
# west of the pins, and each output crossed the SRAM band on one weak net
# (r12: 186 um routed for cand_out_value[33], -46.7 ps). The registers and
# the inverters behind their QN are held beside their pins through global
# placement, then kept in a strip along the east edge.
#
# The strip starts above the SRAM band. Between the weight SRAMs and the
# east edge, the SRAMs' read data and the fill data turn north in a 10 um
# channel, and a strip beside the pins there (r17, first try) left 20
# vertical overflows at its south end after 204 global-route iterations.

# Register and single-input cells between an output port and its register
proc port_flop_chain {bterm} {
    set net [$bterm getNet]
    set chain {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "port_flops.tcl: [$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        lappend chain $inst
        if {[[$inst getMaster] isSequential]} {
            return $chain
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            error "port_flops.tcl: [$bterm getName] is driven through [$inst getName], not a buffer or inverter"
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "port_flops.tcl: no register within 8 cells of [$bterm getName]"
}

proc port_flop_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(PORT_FLOP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                lappend ports $bterm
            }
        }
    }
    if {![llength $ports]} {
        error "port_flops.tcl: no port matches $::env(PORT_FLOP_PORTS)"
    }
    return $ports
}

# Strip along the east edge above the SRAM band, tall enough to hold the
# chains' cells at PORT_FLOP_DENSITY: {x0 y0 x1 y1} in DBU
proc port_flop_box {block ports} {
    set core [$block getCoreArea]
    set floor [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set floor [expr {max($floor, [[$inst getBBox] yMax])}]
        }
    }
    set floor [expr {$floor + [ord::microns_to_dbu $::env(PORT_FLOP_MARGIN)]}]
    set area 0
    foreach bterm $ports {
        foreach inst [port_flop_chain $bterm] {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set x0 [expr {[$core xMax] - [ord::microns_to_dbu $::env(PORT_FLOP_STRIP)]}]
    set height [expr {int(ceil($area / $::env(PORT_FLOP_DENSITY) / ([$core xMax] - $x0)))}]
    return [list $x0 $floor [$core xMax] [expr {min([$core yMax], $floor + $height)}]]
}
