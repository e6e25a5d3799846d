# ============================================================================
# views.tcl
# Abstract and timing view of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "views.tcl: one corner per session, got '$corner'"
}
set source $::env(VIEW_SOURCE)
set views  $::env(VIEW_DIR)
read_db $::env(VIEW_RESULTS)/$source.odb

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
source $::env(LAYER_PARASITICS_FILE)
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
proc load_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
}
load_parasitics $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model adds the clock port's driving cell to every arc, so the
# SDC is read without it. The loads of the SDC are timed right only once the
# parasitics are read after them.
set ::clock_tree_built [expr {![regexp {^[12]_} $source]}]
set ::env(PART_CLOCK_DRIVER) 0
read_sdc $::env(PART_SDC)
load_parasitics $spef
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Register insertion
# ----------------------------------------------------------------------------
# The Liberty view's min and max clock tree paths run to the earliest and
# latest clock sink, clock gates among them, so their middle is no measure
# of the registers. The top balances its own registers to the partition's
# registers, so the view carries their mean, earliest and latest arrival
# from the clock pin, in ps, as signoff's port budgets measure them (clock
# gates and SRAMs left out), with no driving cell on the clock port as for
# the Liberty view. The partition's own sign-off drives the port with a
# BUFx4 and reads about 32 ps more (309.2 against 276.9 ps at SS, r19).
if {$::clock_tree_built} {
    lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
    if {![dict size $clock_pins]} {
        error "views.tcl: no propagated arrival at the registers of $source"
    }
    set sta_corner [lindex [dict keys $clock_means] 0]
    set arrivals {}
    dict for {pin corners} $clock_pins {
        lappend arrivals [expr {[dict get $corners $sta_corner] * 1e12}]
    }
    set insertion [open $views/tkr_part_$corner.clock w]
    puts $insertion "# tkr_part register clock insertion from the clock pin, corner $corner, from $source.odb"
    puts $insertion "# Written by flow/tkr_part/views.tcl"
    puts $insertion [format "mean_ps %.1f" [expr {[dict get $clock_means $sta_corner] * 1e12}]]
    puts $insertion [format "min_ps %.1f" [tcl::mathfunc::min {*}$arrivals]]
    puts $insertion [format "max_ps %.1f" [tcl::mathfunc::max {*}$arrivals]]
    puts $insertion [format "registers %d" [llength $arrivals]]
    close $insertion
    puts "views.tcl: $views/tkr_part_$corner.clock, registers from [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
}

# ----------------------------------------------------------------------------
# Input slews
# ----------------------------------------------------------------------------
# The SDC's driving cells would add their own delay to every input arc of
# the view, on top of the top's real driver, which hid hold misses at the
# partition pins. The view's inputs take slews instead: the fastest that a
# top driver beside the pin gives for hold, and the slew limit that the view
# puts on each data input for setup. The clock pin takes the top tree's slew.
set input_slew_min $::env(VIEW_INPUT_SLEW_MIN)
set input_slew_max $::env(VIEW_INPUT_SLEW_MAX)
set data_inputs [all_inputs -no_clocks]
set_input_transition -min $input_slew_min $data_inputs
set_input_transition -max $input_slew_max $data_inputs
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name tkr_part_$corner -cell_name tkr_part \
    $views/tkr_part_$corner.lib

# write_timing_model gives no input a slew limit, so the top would drive a
# pin slower than the view's setup arcs assume. Each data input of the view
# takes the limit that its arcs were written at.
set view_file $views/tkr_part_$corner.lib
set stream [open $view_file]
set text [read $stream]
close $stream
set limited 0
set lines {}
set group ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
        set group $name
    }
    lappend lines $line
    if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $group ne "clk"} {
        lappend lines "${indent}max_transition : $input_slew_max;"
        incr limited
    }
}
if {!$limited} {
    error "views.tcl: no input pin found in $view_file"
}
set stream [open $view_file w]
puts -nonewline $stream [join $lines "\n"]
close $stream
puts "views.tcl: $view_file from $source.odb, $limited input groups limited to $input_slew_max ps"

if {$::env(VIEW_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $views/tkr_part.lef

    # The bloated obstructions end where the lowest shapes of the database
    # end, 0.517 um above the south edge at the clock tree and 0.091 um once
    # filled, and the top routed through that strip on the early view (r23:
    # six shorts into the partitions). Every obstruction covers the whole
    # outline, so that early and final abstracts are the same.
    set die [[ord::get_db_block] getDieArea]
    set outline [format "RECT 0 0 %g %g ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
    set stream [open $views/tkr_part.lef]
    set text [read $stream]
    close $stream
    set lines {}
    set inside 0
    set covered 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
            set line "$indent$outline"
            incr covered
        }
        lappend lines $line
    }
    if {!$covered} {
        error "views.tcl: no obstruction found in $views/tkr_part.lef"
    }
    set stream [open $views/tkr_part.lef w]
    puts -nonewline $stream [join $lines "\n"]
    close $stream
    puts "views.tcl: $covered obstructions of $views/tkr_part.lef cover the outline"
    write_verilog -remove_cells [find_physical_only_masters] $views/tkr_part.v
    puts "views.tcl: $views/tkr_part.lef and tkr_part.v from $source.odb"
}
if {[info exists ::env(VIEW_DEF)] && $::env(VIEW_DEF) ne ""} {
    file mkdir [file dirname $::env(VIEW_DEF)]
    write_def $::env(VIEW_DEF)
}
