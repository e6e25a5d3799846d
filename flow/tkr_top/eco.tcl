# ============================================================================
# eco.tcl
# Timing repair on the routed tkr_top
# ============================================================================
# Runs on 5_route.odb with parasitics from the global route guides of the
# routed wires' nets. New and moved cells lose their wires, which the global
# and detailed routers then make again incrementally. The result is written
# as 5_route.odb of ECO_VARIANT, from which that variant's final stage
# writes the views.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing_helper
detailed_placement

# Nets of new or moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco.tcl: [dict size $touched] nets to route again"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "eco.tcl: nets are left unrouted"
}

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_route.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/5_route.sdc
