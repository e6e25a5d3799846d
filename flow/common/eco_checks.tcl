# ============================================================================
# eco_checks.tcl
# Shared slew and hold queries of the routed-level ECOs
# ============================================================================

# Pins over the slew limit at any corner, each with its slack
proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            dict set misses $pin $slack
        }
    }
    if {[dict size $misses] != [regexp -all {\(VIOLATED\)} $text]} {
        error "[file tail [info script]]: slew report lines not read"
    }
    return $misses
}

# Endpoints under the hold target (ps) at the fast corner, each with its slack
# The path ends are read before any slack is asked for, since a new
# search frees them.
proc hold_misses {target} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $target] {
        lappend pins [get_full_name [[$path_end vertex] pin]]
    }
    set misses {}
    foreach name $pins {
        dict set misses $name [get_property [get_pins $name] slack_min]
    }
    return $misses
}
