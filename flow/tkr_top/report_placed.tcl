# ============================================================================
# report_placed.tcl
# Placed timing, cells and congestion of tkr_top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary "# Placed tkr_top, estimated parasitics (run $::env(WORK_HOME))"

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    puts $summary [format "%-28s %10.1f ps" "setup WNS $corner" [sta::worst_slack -scene $corner -max]]
    puts $summary [format "%-28s %10.1f ps" "setup TNS $corner" [sta::total_negative_slack -scene $corner -max]]
    puts $summary [format "%-28s %10.1f ps" "hold WNS $corner" [sta::worst_slack -scene $corner -min]]
}
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded

# ----------------------------------------------------------------------------
# Cells and threshold mix
# ----------------------------------------------------------------------------

set cells 0
set slvt 0
set area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[$master isSequential]} { incr flops }
}
puts $summary [format "%-28s %10d" "cells" $cells]
puts $summary [format "%-28s %10d" "sequential cells" $flops]
puts $summary [format "%-28s %10.1f um2" "cell area" $area]
puts $summary [format "%-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------
# A short global route of the placed cells, kept only for its congestion
# table, which top.mk prints from the log after the summary.

close $summary
global_route -allow_congestion -congestion_iterations 3 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
