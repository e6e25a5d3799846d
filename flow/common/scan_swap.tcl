# ============================================================================
# scan_swap.tcl
# Replace flops by their SDFH scan twins
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$enable_net eq "NULL"} {
    error "scan_swap: port $::env(SCAN_ENABLE_PORT) has no net"
}
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

proc excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# DFFHQN and SDFH share D, CLK and QN, so each flop keeps its nets. The new
# flop takes the old one's name, so that register names survive.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
        continue
    }
    set name [$inst getName]
    if {[excluded $name $exclude]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
}

# Anything left that has no scan twin is reported and stops the flow.
set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]] && ![excluded [$inst getName] $exclude]} {
        puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
        incr left
    }
}
if {$left} {
    error "scan_swap: $left flops left without scan"
}
puts "scan_swap: $swapped flops replaced by SDFH"
