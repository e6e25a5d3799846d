# ============================================================================
# clock_nets.tcl
# Every net of the clock network marked as a clock net
# ============================================================================
# The router keeps only nets of type CLOCK on the clock layers, and the nets
# that the tree builder makes behind a clock gate, the gate copies' nets and
# the delay buffers' nets are created as signals. In r13, 73% of the wire
# behind the top's gates lay on M1 to M3, and a leaf of 14 registers spread
# 94 ps. The network is followed from each clock source through buffers,
# inverters and clock gates, and every net in it is marked.

proc clock_net_next {net} {
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [$master isSequential] && ![string match ICG* $name]} {
            continue
        }
        if {[string match ICG* $name]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    return [lsearch -all -inline -not -exact $next NULL]
}

set block [ord::get_db_block]
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock_nets.tcl: clock source [get_full_name $source] is not a connected port"
        }
        lappend pending [$bterm getNet]
    }
}
if {![llength $pending]} {
    error "clock_nets.tcl: no clock source found"
}
set seen {}
set marked 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    if {[$net getSigType] ne "CLOCK"} {
        $net setSigType CLOCK
        incr marked
    }
    lappend pending {*}[clock_net_next $net]
}
puts "clock_nets.tcl: [dict size $seen] clock nets, $marked of them marked as clock nets now"
