# ============================================================================
# clock_trunk.tcl
# Clock trunk along the channels, spines and partition taps
# ============================================================================
# The tree builder draws its H-tree over the whole die, and its branches
# cross the partitions, above which the top has no horizontal layer. Routed,
# such a branch went round a partition and arrived up to 400 ps late, and
# the registers spread over 536 ps at global route against 183 ps at the
# tree. The clock therefore runs on a trunk of repeaters that follows the
# channels: up the centre column channel from the clk pin to the middle
# channel, west and east along it, and up again to the north channel.
# Each column channel, the west strip and the top column get a spine root
# on the trunk, and the tree builder grows one tree from each spine over
# that spine's registers and clock gates only, and one behind each gate. Each partition clock pin gets
# a tap buffer of its own beside it. clock_repair.tcl aligns the spines and
# the taps after the trees are built.

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gates split by location
# ----------------------------------------------------------------------------
# The top's clock gates drive up to 517 registers, spread up to 274 um
# along the top column. The tree behind such a gate came out weak at its far
# leaves, and r11's routed top had 174 clock pins over the clock slew limit
# at TT. Each gate with more than CLOCK_GATE_MAX_SINKS registers is split
# by location as in the partition (gate_clone.tcl), unless its registers
# are close together (below), before the trunk sorts
# the sinks into spines, so that each copy joins the spine of its place. A
# copy joins its gate's placement region, if the gate has one.

source [file join [file dirname [info script]] .. common gate_clone.tcl]

# A group whose registers fit in CLOCK_GATE_COMPACT_SPAN um in both
# directions is split no further, whatever its size: the tree builder serves
# such a cluster well from one gate. Split as well, the fill entry's and
# stations' gates (140 and 137 registers in boxes of 27 x 9 and 17 x 9 um)
# became 24 copies at the congested north end of the top column, each with
# its own delay buffers. Global routing then detoured their clock, and the
# fill entry registers were clocked 280 ps late, 225.7 ps short of hold at
# FF. The bisection of gate_clone.tcl calls gate_clone_split for each half,
# so the check applies at every level.
rename gate_clone_split gate_clone_split_any
proc gate_clone_split {sinks limit} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set span [ord::microns_to_dbu $::env(CLOCK_GATE_COMPACT_SPAN)]
    if {[lindex $xs end] - [lindex $xs 0] <= $span && [lindex $ys end] - [lindex $ys 0] <= $span} {
        return [list $sinks]
    }
    return [gate_clone_split_any $sinks $limit]
}
set gate_groups {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getGroup] ne "NULL"} {
        dict set gate_groups [$inst getName] [$inst getGroup]
    }
}
set made [gate_clone_all $::env(CLOCK_GATE_MAX_SINKS)]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_c[0-9]+$} [$inst getName] -> gate] && [dict exists $gate_groups $gate]
        && [string match ICG* [[$inst getMaster] getName]]} {
        [dict get $gate_groups $gate] addInst $inst
    }
}
puts "clock_trunk.tcl: $made clock gate copies added"
global_connect

# The copies share their enable and test-enable nets, which now fan out to
# many more pins: buffer them before the tree and its timing repair.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set source_net [[[$block findInst u_part_0] findITerm clk] getNet]
set repeater_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set spacing [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPACING)]
set inset [ord::microns_to_dbu $core_inset]

set middle_y [expr {($part_y(0) + $part_height + $part_y(4)) / 2}]
set north_y  [expr {($north_row_top + $die_height) / 2}]
for {set column 0} {$column < 3} {incr column} {
    set channel_x($column) [expr {($part_x($column) + $part_width + $part_x([expr {$column + 1}])) / 2}]
}
set west_x   [expr {($inset + $part_x(0)) / 2}]
set column_x [expr {($east_column_x + $die_width) / 2}]

# ----------------------------------------------------------------------------
# Sinks by spine
# ----------------------------------------------------------------------------

proc spine_of {x} {
    upvar channel_x channel_x
    if {$x >= $::trunk_east_column_x} { return column }
    if {$x < $::trunk_first_column} { return west }
    set best 0
    for {set column 1} {$column < 3} {incr column} {
        if {abs($x - $channel_x($column)) < abs($x - $channel_x($best))} { set best $column }
    }
    return channel_$best
}
set ::trunk_east_column_x $east_column_x
set ::trunk_first_column  $part_x(0)

set spine_sinks {}
set part_pins {}
foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "tkr_part"} {
        lappend part_pins $iterm
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend spine_sinks [spine_of $x] $iterm
}
if {[llength $part_pins] != 8} {
    error "clock_trunk.tcl: found [llength $part_pins] partition clock pins on [$source_net getName], expected 8"
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A chain of repeaters from (x0, y0) to (x1, y1), one leg along x then one
# along y. Returns the nets after each repeater with the repeater's place.

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::trunk_count 0
proc trunk_chain {block master input x0 y0 x1 y1 spacing} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set nets {}
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {double($stage) * $length / $stages}]
        set run [expr {abs($x1 - $x0)}]
        if {$along <= $run} {
            set x [expr {int($x0 + ($x1 >= $x0 ? 1 : -1) * $along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {int($y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run))}]
        }
        set name clk_trunk_$::trunk_count
        incr ::trunk_count
        set repeater [odb::dbInst_create $block $master $name]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_net]
        $input setSigType CLOCK
        [$repeater findITerm Y] connect $input
        lappend nets [list $input $x $y]
    }
    return $nets
}

# Nearest trunk net to a point
proc trunk_tap {nets x y} {
    set best {}
    set distance 0
    foreach entry $nets {
        lassign $entry net tx ty
        set here [expr {abs($tx - $x) + abs($ty - $y)}]
        if {![llength $best] || $here < $distance} {
            set best $net
            set distance $here
        }
    }
    return $best
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_y [expr {$inset + 2 * $row_height}]
set stem  [trunk_chain $block $repeater_master $source_net [$pin_box xMin] $start_y $centre_channel_x $middle_y $spacing]
set joint [lindex $stem end 0]
set west  [trunk_chain $block $repeater_master $joint $centre_channel_x $middle_y $west_x $middle_y $spacing]
set east  [trunk_chain $block $repeater_master $joint $centre_channel_x $middle_y $column_x $middle_y $spacing]
set north [trunk_chain $block $repeater_master $joint $centre_channel_x $middle_y $centre_channel_x $north_y $spacing]
set north_joint [lindex $north end 0]
set north_west [trunk_chain $block $repeater_master $north_joint $centre_channel_x $north_y \
    [expr {$part_x(4) + $part_width / 2}] $north_y $spacing]
set north_east [trunk_chain $block $repeater_master $north_joint $centre_channel_x $north_y \
    [expr {$part_x(7) + $part_width / 2}] $north_y $spacing]
set middle_nets [concat $stem $west $east]
set north_nets  [concat $north $north_west $north_east]

# ----------------------------------------------------------------------------
# Spines
# ----------------------------------------------------------------------------
# Each spine root stands on the trunk where the spine's channel meets the
# middle channel. The west strip's is at the trunk's west end.

set spine_x(column) $column_x
set spine_x(west)   $west_x
for {set column 0} {$column < 3} {incr column} {
    set spine_x(channel_$column) $channel_x($column)
}
dict for {spine sinks} $spine_sinks {
    set root [odb::dbInst_create $block $tap_master ${spine}_clk_root]
    $root setLocation $spine_x($spine) [expr {$middle_y - $row_height}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [trunk_tap $middle_nets $spine_x($spine) $middle_y]
    set net [odb::dbNet_create $block ${spine}_clk]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "clock_trunk.tcl: spine %-10s %5d sinks" $spine [llength $sinks]]
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------

foreach iterm $part_pins {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [expr {[$box yMax] + [ord::microns_to_dbu $partition_halo] + $row_height}]
    set nets [expr {[lindex [$inst getLocation] 1] > $middle_y ? $north_nets : $middle_nets}]
    set tap [odb::dbInst_create $block $tap_master [$inst getName]_clk_tap]
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect [trunk_tap $nets $x $y]
    set net [odb::dbNet_create $block [$inst getName]_clk]
    $net setSigType CLOCK
    [$tap findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
}
puts "clock_trunk.tcl: $::trunk_count trunk repeaters, [dict size $spine_sinks] spines, 8 partition taps"

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------
# Left to find the clock nets itself, the builder also grew a small tree on
# every trunk net with a tap, three buffers a hop, and padded the trunk to
# balance them, which put the registers at 1,000 ps. It is given the spine
# nets and the clock gates' nets instead, and the trunk as it stands.

set clock_nets [lmap spine [dict keys $spine_sinks] { string cat $spine _clk }]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
    }
}
# Clusters stay within CLOCK_CLUSTER_DIAMETER um. Without a limit, r13's
# builder hung two sinks 185 um apart on one leaf, which routed 345 um and
# clocked 24 registers behind u_gather's gate copy c7 140 ps late.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
    -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
    -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
puts "clock_trunk.tcl: [llength $clock_nets] nets for the tree builder"
