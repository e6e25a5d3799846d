# ============================================================================
# report_stage.tcl
# Timing, clock and cell figures of a tkr_top stage
# ============================================================================
# REPORT_STAGE names the database: 4_cts, 5_1_grt or 6_final. Parasitics
# are those of the stage: placement estimates after the tree, global-route
# estimates after global routing, and the extracted SPEF of each corner at
# the end.

source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(REPORT_STAGE)
switch $stage {
    4_cts   { load_design 4_cts.odb 4_cts.sdc }
    5_1_grt { load_design 5_1_grt.odb 5_1_grt.sdc }
    6_final { load_design 6_final.odb 6_final.sdc }
    default { error "report_stage.tcl: no stage $stage" }
}
set_propagated_clock [all_clocks]

switch $stage {
    4_cts   { estimate_parasitics -placement }
    5_1_grt { estimate_parasitics -global_routing }
    6_final {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
        }
    }
}

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $summary "# tkr_top at $stage (run $::env(WORK_HOME))"

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    puts $summary [format "%-28s %10.1f ps" "setup WNS $corner" [sta::worst_slack -scene $corner -max]]
    puts $summary [format "%-28s %10.1f ps" "setup TNS $corner" [sta::total_negative_slack -scene $corner -max]]
    puts $summary [format "%-28s %10.1f ps" "hold WNS $corner" [sta::worst_slack -scene $corner -min]]
    puts $summary [format "%-28s %10.1f ps" "hold TNS $corner" [sta::total_negative_slack -scene $corner -min]]
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The mean arrival at the top's own registers, and each partition clock pin
# with the partition's internal tree from its Liberty view added.

set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_figures.tcl]
foreach corner {slow fast} {
    set figures [clock_figures $corner]
    puts $summary [format "%-28s %10.1f ps" "register arrival $corner" [dict get $figures mean]]
    puts $summary [format "%-28s %10.1f ps" "register spread $corner" \
        [expr {[dict get $figures latest] - [dict get $figures earliest]}]]
    dict for {pin arrival} [dict get $figures partitions] {
        puts $summary [format "%-28s %10.1f ps" "$pin $corner" $arrival]
    }
    puts $summary [format "%-28s %10.1f ps" "partition tree $corner" [dict get $figures internal]]
}

# ----------------------------------------------------------------------------
# Cells and threshold mix
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $summary [format "%-28s %10d" "cells" $cells]
puts $summary [format "%-28s %10.1f um2" "cell area" $area]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $summary
