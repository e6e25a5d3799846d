# ============================================================================
# eco_reroute.tcl
# The top's ECO (flow/common/eco.tcl), with the whole level routed again
# ============================================================================
#
# The top's first ECO reroute on r13 stopped on DRT-1231 in the router's
# third pass, at the SI pin of a flop that the ECO never touched
# (u_merge.g_head[5].skip_row_q[4]): the repair passes reopen nets beyond
# those that changed, and that pin had no access point. Here every signal
# and clock wire is removed once the incremental global route has ended,
# so that the router routes the whole level from its guides, as the first
# detailed route did on the same guides.
#
# The partition's ECO runs eco.tcl unchanged, so it is wrapped here rather
# than edited.

rename detailed_route eco_detailed_route
proc detailed_route {args} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "eco_reroute.tcl: wires of $count further nets removed, every net routed from its guides"
    eco_detailed_route {*}$args
}

source [file join [file dirname [info script]] .. common eco.tcl]
