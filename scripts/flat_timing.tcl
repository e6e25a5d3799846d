# ============================================================================
# flat_timing.tcl
# Flat timing, clock skew and port budgets across both levels
# ============================================================================
# Run in sta, one mode and corner a session. Inputs come from the environment
# (scripts/checks.mk sets them). The session exits 1 on a miss and on any
# input that it cannot read or judge.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat_timing: $name is not set"
    }
    return $::env($name)
}

set check        [setting FLAT_CHECK]
set mode         [setting FLAT_MODE]
set corner       [setting FLAT_CORNER]
set top_netlist  [setting FLAT_TOP_NETLIST]
set part_netlist [setting FLAT_PART_NETLIST]
set top_spef     [setting FLAT_TOP_SPEF]
set part_spef    [setting FLAT_PART_SPEF]
set sdc          [setting FLAT_SDC]
set lib_dir      [setting FLAT_LIB_DIR]
set out          [setting FLAT_OUT]

if {$check ni {timing skew budgets}} { error "flat_timing: FLAT_CHECK is $check, not timing, skew or budgets" }
if {$mode ni {func shift}}   { error "flat_timing: FLAT_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}}      { error "flat_timing: FLAT_CORNER is $corner, not SS or FF" }
set inputs [list $top_netlist $part_netlist $top_spef $part_spef $sdc]
if {$check eq "budgets"} {
    set budgets [setting FLAT_BUDGETS]
    lappend inputs $budgets
}
foreach file $inputs {
    if {![file readable $file]} { error "flat_timing: cannot read $file" }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------
# WC views at SS and BC views at FF, every Vt. The SRAMs have one view.
set cell_libs {
    AO     211120.lib.gz
    INVBUF 220122.lib.gz
    OA     211120.lib.gz
    SIMPLE 211120.lib.gz
    SEQ    220123.lib
}
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
    dict for {group stamp} $cell_libs {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# No Liberty view of tkr_part is read, so each copy links to its netlist.
read_verilog $top_netlist
read_verilog $part_netlist
if {![link_design -no_black_boxes tkr_top]} {
    error "flat_timing: tkr_top does not link, see the warnings above"
}

set copies [lsort [lmap cell [get_cells -filter "ref_name == tkr_part"] { get_full_name $cell }]]
if {![llength $copies]} { error "flat_timing: $top_netlist places no copy of tkr_part" }
foreach copy $copies {
    if {![llength [get_cells -quiet $copy/*]]} { error "flat_timing: $copy holds no cells" }
}

read_spef $top_spef
foreach copy $copies {
    read_spef -path $copy $part_spef
}

# Drivers without a load, such as the tree's dummy loads and unused input
# ports, have nothing to annotate. Every other driver must be annotated.
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set stream [open $out/annotation.txt]
set lines [split [read $stream] \n]
close $stream
set missing {}
foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "flat_timing: unannotated driver $name is not a pin" }
    if {[$pin is_top_level_port]} {
        set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
        set net [$pin net]
        set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} { lappend missing $name }
}
if {[llength $missing]} {
    error "flat_timing: loaded nets without parasitics: [llength $missing], first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The mode and corner are set as sign-off sets them, in Tcl and the environment
set role [dict get {SS slow FF fast} $corner]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAMs inside the copies have a typical view only, so they keep the
# doubled derate of the partition's constraints.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Untimed logic
# ----------------------------------------------------------------------------
# The top ties off the slots that no neighbour uses, so their clock gates hold
# the registers behind them stopped in func. OpenSTA holds them stopped in
# shift too, since it ignores a gate's test enable once the enable is tied
# low, so in shift they are timed only by the partition's own sign-off. Those
# registers are counted and left out, and so is an unconstrained endpoint on
# one of them or fed only by them. Any other unconstrained endpoint,
# unclocked register or loop fails.
set registers {}
set stopped {}
foreach pin [all_registers -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        dict set stopped [get_full_name [$pin instance]] 1
    } else {
        lappend registers $pin
    }
}

check_setup -verbose -no_clock -loops > $out/check_setup.txt
if {[file size $out/check_setup.txt] > 0} {
    error "flat_timing: unclocked registers or loops, see $out/check_setup.txt"
}

check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt
set stream [open $out/unconstrained.txt]
set lines [split [read $stream] \n]
close $stream
# Ports that the SDC takes out of timing in a mode, by bus name: in func,
# scan_in, which reaches only SI pins (scripts/scan_shift.py proves it). An
# endpoint fed only from such ports is explained.
set untimed_ports [dict get {func {scan_in} shift {}} $mode]
proc untimed_port {pin buses} {
    if {![$pin is_top_level_port]} { return 0 }
    regsub {\[[0-9]+\]$} [get_full_name $pin] "" bus
    return [expr {$bus in $buses}]
}
set unexplained {}
set untimed 0
foreach line $lines {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "flat_timing: line '$line' of $out/unconstrained.txt is not a pin" }
    if {[dict exists $stopped [get_full_name [$pin instance]]]} continue
    set starts [get_fanin -to $pin -flat -startpoints_only]
    set fed [llength $starts]
    set from_untimed [llength $starts]
    foreach start $starts {
        if {![untimed_port $start $untimed_ports]} { set from_untimed 0 }
        if {[$start is_top_level_port] || ![dict exists $stopped [get_full_name [$start instance]]]} { set fed 0 }
    }
    if {$from_untimed} {
        incr untimed
    } elseif {!$fed} {
        lappend unexplained $name
    }
}
if {[llength $unexplained]} {
    error "flat_timing: unconstrained endpoints: [llength $unexplained], first [lindex $unexplained 0]"
}

puts "flat_timing: $mode $corner, [llength $copies] copies of tkr_part,\
      [llength $registers] register and SRAM clock pins timed, [dict size $stopped] stopped,\
      $untimed endpoints fed only from ports out of timing ($untimed_ports)"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# Setup is judged at SS, and hold at SS and FF
if {$check eq "timing"} {
    set summaries {}
    set verdicts {}
    foreach kind [dict get {SS {setup hold} FF {hold}} $corner] {
        set side [dict get {setup max hold min} $kind]

        if {![llength [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]} {
            error "flat_timing: no timed $kind path"
        }
        set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0]
        set failing 0
        foreach end $ends {
            if {[get_property $end slack] < 0} { incr failing }
        }
        set wns [worst_slack -$side]
        set tns [total_negative_slack -$side]
        lappend verdicts [expr {$wns < 0 ? "FAIL" : "PASS"}]

        report_checks -path_delay $side -group_path_count 5 -sort_by_slack \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${kind}_paths.txt
        puts "Worst five $kind paths of each group (full paths in $out/${kind}_paths.txt)"
        report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format end -digits 1

        lappend summaries [format "flat timing  %-5s  %-2s  %-5s  WNS %9.1f ps  TNS %12.1f ps  %6d failing endpoints  %5d stopped registers  %s" \
                           $mode $corner $kind $wns $tns $failing [dict size $stopped] [lindex $verdicts end]]
    }
    set line [join $summaries \n]
    set verdict [expr {"FAIL" in $verdicts ? "FAIL" : "PASS"}]
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------
# The skew held to the limit is the largest launch-to-capture difference over
# the register pairs that data connects, setup and hold, because that is the
# skew that costs slack. The specification (section 6.1) counts registers:
# flip-flops and SRAMs, the sinks of the tree. A clock gate sits above its
# own registers by design, so in this session the enable and test enable
# pins of every clock gate are disconnected, which takes the gates out of
# OpenSTA's fan-out search; the gating checks keep their slack in flat
# timing and sign-off. FLAT_SKEW_SINKS = gates runs the same search with
# the gates left in, and its figure is printed, not judged. The spread of
# arrivals over every clocked register and SRAM is printed beside it. Pairs
# of registers that never exchange data in the mode are counted too, since
# OpenSTA's search follows every wire and gate.
#
# OpenSTA's hold skew subtracts the common path's pessimism where it should
# add it back: two flops on one leaf, whose late and early arrivals differ
# only by the derates of the shared path, read -100.9 ps with a CRPR of
# 50.2 ps (partition of r19 after the tree, placement estimate). The hold
# figure held here is therefore OpenSTA's worst pair recomputed with the
# pessimism added back; the raw figure is printed beside it. A pair with a
# larger true hold skew and a smaller common path than the one OpenSTA
# picks would be missed.
if {$check eq "skew"} {
    set limit 100.0
    set sinks [expr {[info exists ::env(FLAT_SKEW_SINKS)] ? $::env(FLAT_SKEW_SINKS) : "registers"}]
    if {$sinks ni {registers gates}} { error "flat_timing: FLAT_SKEW_SINKS is $sinks, not registers or gates" }

    # OpenSTA adds the clock uncertainty to its skew, and no slack is judged
    # in this session, so the uncertainty is taken off.
    set_clock_uncertainty 0 [all_clocks]

    # Clock gates: every instance of an integrated clock gate cell
    set gate_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        foreach name {ENA SE} {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {[llength $pin]} { lappend gate_pins $pin }
        }
    }
    if {![llength $gate_pins]} { error "flat_timing: no clock gate found" }
    set cut 0
    if {$sinks eq "registers"} {
        # A pin held by a constant keeps it, since it stops or passes the
        # gate's clock.
        foreach pin $gate_pins {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
                disconnect_pin $net $pin
                incr cut
            }
        }
    }
    puts [format "clock gates: %d enable pins, %d disconnected for the skew search" [llength $gate_pins] $cut]

    # {source target crpr total} of one side's worst pair, in ps, from the
    # report's four lines
    proc worst_pair {side} {
        sta::redirect_string_begin
        report_clock_skew -$side -digits 1
        set text [sta::redirect_string_end]
        set found {}
        foreach {key pattern} [list source {(-?[0-9.]+) source latency} target {(-?[0-9.]+) target latency} \
                                   crpr {(-?[0-9.]+) CRPR} total "(-?\[0-9.\]+) $side skew"] {
            if {![regexp -line "^\\s*$pattern" $text -> value]} {
                error "flat_timing: no $key line in the $side skew report:\n$text"
            }
            dict set found $key $value
        }
        return [list $text $found]
    }
    lassign [worst_pair setup] setup_text setup_pair
    lassign [worst_pair hold] hold_text hold_pair
    set stream [open $out/skew.txt w]
    puts $stream $setup_text
    puts $stream $hold_text
    close $stream
    puts $setup_text
    puts $hold_text
    set setup_skew [dict get $setup_pair total]
    set hold_raw   [dict get $hold_pair total]
    set hold_skew  [expr {[dict get $hold_pair source] + [dict get $hold_pair target] - [dict get $hold_pair crpr]}]
    set skews [list $setup_skew $hold_skew]
    set skew [expr {max(abs($setup_skew), abs($hold_skew))}]
    puts [format "setup skew %.1f ps; hold skew %.1f ps with the common path's pessimism added back (OpenSTA %.1f ps)" \
              $setup_skew $hold_skew $hold_raw]

    # Arrival of the rising edge, midway between early and late, by level
    if {![llength $registers]} { error "flat_timing: no clocked register" }
    set earliest {}
    set latest {}
    set arrivals {}
    set table [open $out/arrivals.tsv w]
    foreach pin $registers {
        set name [get_full_name $pin]
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        if {abs($arrival) > 1e6} { error "flat_timing: no clock arrives at $name" }
        puts $table [format "%s\t%.1f" $name $arrival]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
        if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
        set level [lindex [split $name /] 0]
        dict lappend arrivals [expr {$level in $copies ? $level : "tkr_top"}] $arrival
    }
    close $table
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

    dict for {level values} $arrivals {
        set first [tcl::mathfunc::min {*}$values]
        set last [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "arrivals in %-8s %6d pins  %8.1f to %8.1f ps  mean %8.1f ps  spread %7.1f ps" \
                  $level [llength $values] $first $last $mean [expr {$last - $first}]]
    }
    puts [format "earliest arrival %8.1f ps at %s" {*}$earliest]
    puts [format "latest arrival   %8.1f ps at %s" {*}$latest]

    if {$sinks eq "registers"} {
        set verdict [expr {$skew > $limit ? "FAIL" : "PASS"}]
        set label "clock skew  "
    } else {
        set verdict "INFO"
        set label "gate skew   "
    }
    set line [format "%s %-5s  %-2s  skew %6.1f ps (limit %.0f)  setup %6.1f  hold %6.1f (OpenSTA %6.1f)  spread %6.1f ps  %5d stopped registers  %s" \
                  $label $mode $corner $skew $limit {*}$skews $hold_raw $spread [dict size $stopped] $verdict]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port of the budget table is measured at every copy, from the mean
# clock arrival at that copy's registers: the latest arrival at SS and the
# earliest at SS and FF.
if {$check eq "budgets"} {
    # Budget table
    set stream [open $budgets]
    set lines [split [read $stream] \n]
    close $stream
    set header {port direction edge layer max_ps min_ps reference_pin}
    set header_read 0
    set rows {}
    foreach line $lines {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line ,]
        if {!$header_read} {
            if {$fields ne $header} { error "flat_timing: $budgets does not begin with the header [join $header ,]" }
            set header_read 1
            continue
        }
        lassign $fields port direction edge layer max min reference
        if {[llength $fields] != 7 || [string first \" $line] >= 0 || $direction ni {input output}
                || ![string is double -strict $max] || ![string is double -strict $min] || $reference eq ""} {
            error "flat_timing: cannot read line '$line' of $budgets"
        }
        if {[dict exists $rows $port]} { error "flat_timing: $budgets budgets $port twice" }
        dict set rows $port [list $direction $edge $max $min $reference]
    }
    if {![dict size $rows]} { error "flat_timing: $budgets budgets no port" }

    # Mean clock arrival of each copy. OpenSTA knows no macro masters, so the
    # helper counts the SRAM clock pins with the registers, as it did in the
    # session that wrote the table.
    set latencies {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set level [lindex [split [get_full_name $pin] /] 0]
            if {$level in $copies} { dict lappend latencies $level [list $clock [lindex [dict values $corners] 0]] }
        }
    }
    set means {}
    set clocks {}
    foreach copy $copies {
        if {![dict exists $latencies $copy]} { error "flat_timing: no clock reaches a register of $copy" }
        set values {}
        foreach entry [dict get $latencies $copy] {
            lappend clocks [lindex $entry 0]
            lappend values [lindex $entry 1]
        }
        dict set means $copy [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        dict set clock_pins $copy [llength $values]
    }
    set clock [lsort -unique $clocks]
    if {[llength $clock] != 1} { error "flat_timing: the copies are clocked by [join $clock {, }], not by one clock" }
    set clock_period [get_property [get_clocks $clock] period]

    # OpenSTA has no query for a clock's uncertainty, so it is read back from
    # the constraints as written.
    write_sdc -no_timestamp $out/constraints.sdc
    set stream [open $out/constraints.sdc]
    set written [read $stream]
    close $stream
    foreach kind {setup hold} {
        if {![regexp -line "^set_clock_uncertainty -$kind (\[0-9.\]+) $clock\$" $written -> uncertainty($kind)]} {
            error "flat_timing: no $kind uncertainty of $clock in $out/constraints.sdc"
        }
    }

    # The table's reference pins must exist in every copy. The first one sat
    # nearest the mean at the partition's closure, so its offset from the
    # copy's mean shows how far the flat tree moved it.
    set references [lsort -unique [lmap {port row} $rows { lindex $row 4 }]]
    foreach copy $copies {
        foreach reference $references {
            if {[sta::find_pin $copy/$reference] eq "NULL"} {
                error "flat_timing: reference pin $reference of $budgets is not a pin of $copy"
            }
        }
        set pin [sta::find_pin $copy/[lindex $references 0]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {abs($late) > 1e6 || abs($early) > 1e6} {
            set offset "stopped"
        } else {
            set offset [format "%+.1f ps from it" [expr {($late + $early) / 2.0 - [dict get $means $copy]}]]
        }
        puts [format "%-12s mean clock arrival %7.1f ps over %5d pins, %s %s" $copy \
                  [dict get $means $copy] [dict get $clock_pins $copy] [lindex $references 0] $offset]
    }

    # Every port of the partition but its clock must have a budget
    proc leaf_pins {pin} {
        set leaves {}
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set leaf [$iterator next]
            if {![$leaf is_hierarchical]} { lappend leaves $leaf }
        }
        $iterator finish
        return $leaves
    }
    foreach copy $copies {
        foreach pin [get_pins $copy/*] {
            set port [lindex [split [get_full_name $pin] /] end]
            if {[dict exists $rows $port]} continue
            set clocked 0
            foreach leaf [leaf_pins $pin] {
                if {[sta::is_clock $leaf]} { set clocked 1 }
            }
            if {!$clocked} { error "flat_timing: $port of $copy has no budget in $budgets" }
        }
    }

    # A hierarchical pin has no arrival in OpenSTA, so each port is judged at
    # the copy's own leaf pins on its net: the loads of an input and the
    # driver of an output. The figures therefore carry the copy's wire
    # between pin and cell, so inputs read late and outputs early by that
    # wire. The top's side carries the top's wire instead, which is far
    # longer on nets that fan out to several copies, and is listed beside
    # it. The pin's arrival lies between the two. A port whose net has no
    # load on the receiving side, or that carries a constant, is untimed.
    proc extreme_arrival {pins side} {
        set found {}
        foreach leaf $pins {
            foreach edge_name {rise fall} {
                set value [get_property $leaf arrival_${side}_$edge_name]
                if {abs($value) > 1e6} continue
                if {![llength $found] || ($side eq "max" ? $value > [lindex $found 0] : $value < [lindex $found 0])} {
                    set found [list $value [get_full_name $leaf]]
                }
            }
        }
        return $found
    }
    set table [open $out/budgets.csv w]
    puts $table "copy,port,direction,edge,side,measured_ps,budget_ps,margin_ps,status,pin,top_side_ps"
    set summaries {}
    set verdicts {}
    foreach side [dict get {SS {max min} FF {min}} $corner] {
        set judged {}
        set untimed {}
        set over 0
        foreach copy $copies {
            set mean [dict get $means $copy]
            dict for {port row} $rows {
                lassign $row direction edge max min
                set pin [sta::find_pin $copy/$port]
                if {$pin eq "NULL" || ![$pin is_hierarchical]} {
                    error "flat_timing: $port of $budgets is not a pin of $copy"
                }
                if {[sta::pin_direction $pin] ne $direction} {
                    error "flat_timing: $copy/$port is an [sta::pin_direction $pin], not an $direction as in $budgets"
                }

                set leaves {inside,driver {} inside,load {} outside,driver {} outside,load {}}
                set constant 0
                foreach leaf [leaf_pins $pin] {
                    set place [expr {[string first $copy/ [get_full_name $leaf]] == 0 ? "inside" : "outside"}]
                    dict lappend leaves $place,[expr {[$leaf is_driver] ? "driver" : "load"}] $leaf
                    if {[sta::pin_sim_logic_value $leaf] in {0 1}} { set constant 1 }
                }
                if {$direction eq "input"} {
                    set drivers [dict get $leaves outside,driver]
                    set loads [dict get $leaves inside,load]
                    lassign [list $loads $drivers] own top
                    set budget [expr {$side eq "max" ? $max : $min}]
                } else {
                    set drivers [dict get $leaves inside,driver]
                    set loads [dict get $leaves outside,load]
                    lassign [list $drivers $loads] own top
                    set budget [expr {$side eq "max" ? $clock_period - $uncertainty(setup) - $max : $uncertainty(hold) - $min}]
                }

                set status ""
                if {![llength $loads]} {
                    set status "no load"
                } elseif {$constant} {
                    set status constant
                } elseif {[llength $drivers] != 1} {
                    error "flat_timing: $copy/$port has [llength $drivers] drivers [expr {$direction eq "input" ? "outside" : "inside"}] the copy"
                }
                set found {}
                if {$status eq ""} {
                    set found [extreme_arrival $own $side]
                    if {![llength $found]} { set status "no arrival" }
                }
                if {$status ne ""} {
                    lappend untimed [list $copy/$port $status]
                    puts $table [join [list $copy $port $direction $edge $side "" [format %.1f $budget] "" $status "" ""] ,]
                    continue
                }

                lassign $found arrival at
                set measured [expr {$arrival - $mean}]
                set margin [expr {$side eq "max" ? $budget - $measured : $measured - $budget}]
                set status [expr {$margin < 0 ? "over" : "met"}]
                if {$margin < 0} { incr over }
                set top_side ""
                set top_arrival [lindex [extreme_arrival $top $side] 0]
                if {$top_arrival ne ""} { set top_side [format %.1f [expr {$top_arrival - $mean}]] }
                lappend judged [list $margin $copy/$port $direction $edge $measured $budget $at $top_side]
                puts $table [join [list $copy $port $direction $edge $side [format %.1f $measured] [format %.1f $budget] \
                                       [format %.1f $margin] $status $at $top_side] ,]
            }
        }
        if {![llength $judged]} { error "flat_timing: no port of $budgets has a timed arrival" }

        # Worst ports, edges and untimed buses
        set judged [lsort -real -index 0 $judged]
        puts "Ten smallest margins ($side side, full table in $out/budgets.csv)"
        foreach entry [lrange $judged 0 9] {
            lassign $entry margin name direction edge measured budget at top_side
            puts [format "  %-32s %-6s %-5s measured %7.1f ps  budget %7.1f ps  margin %7.1f ps  at %s  (top's side %s ps)" \
                      $name $direction $edge $measured $budget $margin $at $top_side]
        }
        set groups {}
        foreach entry $judged {
            set group [lrange $entry 2 3]
            if {![dict exists $groups $group]} { dict set groups $group [list 0 [lindex $entry 0] 0] }
            lassign [dict get $groups $group] count worst late
            dict set groups $group [list [incr count] $worst [expr {$late + ([lindex $entry 0] < 0)}]]
        }
        dict for {group figures} $groups {
            puts [format "  %-6s %-5s %6d ports  worst margin %7.1f ps  %5d over" {*}$group {*}$figures]
        }
        set buses {}
        foreach entry $untimed {
            lassign $entry name status
            regsub {\[[0-9]+\]$} $name "" bus
            dict incr buses [list $bus $status]
        }
        dict for {key count} $buses {
            puts [format "  untimed  %-32s %-10s %5d bits" {*}$key $count]
        }

        lassign [lindex $judged 0] worst worst_port
        lappend verdicts [expr {$over ? "FAIL" : "PASS"}]
        lappend summaries [format "port budgets %-5s  %-2s  %-3s  %6d ports  %6d judged  worst margin %7.1f ps at %s  %5d over  %5d untimed  %s" \
                           $mode $corner $side [expr {[llength $judged] + [llength $untimed]}] [llength $judged] \
                           $worst $worst_port $over [llength $untimed] [lindex $verdicts end]]
    }
    close $table
    set line [join $summaries \n]
    set verdict [expr {"FAIL" in $verdicts ? "FAIL" : "PASS"}]
}

set stream [open $out/summary.txt w]
puts $stream $line
close $stream
puts $line
if {$verdict ni {PASS INFO}} { exit 1 }
