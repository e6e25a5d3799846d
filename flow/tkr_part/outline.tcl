# ============================================================================
# outline.tcl
# Partition outline from the measured cell area
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Measured areas
# ----------------------------------------------------------------------------
# Every flop becomes its SDFH twin after the floorplan, so the outline is
# sized for the scan netlist.
set cell_count 0
set cell_area 0.0
set flop_count 0
set scan_area 0.0
set macro_area 0.0
set macro_width 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {$macro_width + [ord::dbu_to_microns [$master getWidth]]}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regsub {^DFFHQN} $name SDFH twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "outline.tcl: no scan twin $twin_name for $name"
        }
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
        incr flop_count
    }
}

# ----------------------------------------------------------------------------
# Core area
# ----------------------------------------------------------------------------
set utilization $::env(PART_UTILIZATION)
set placed_area [expr {$cell_area + $scan_area + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

# ----------------------------------------------------------------------------
# Aspect
# ----------------------------------------------------------------------------
# The die holds two rows of four copies. Its width is 4 w plus the west
# strip (10 um), three column channels (10 um), the top column and a 0.2 um
# margin for the top's 192 nm grid. The top column (43.4 um) is the top
# floorplan's, sized from about 30,000 top cells. Its height is 2 h plus the
# south strip (4 um) and the middle and north channels (12 um each). A die
# of 1.4 : 1 and w h = core area then give
#   4 w + 83.6 = 1.4 (2 h + 28),  so  4 w^2 + (83.6 - 39.2) w - 2.8 A = 0.
set row_extra    [expr {10.0 + 3 * 10.0 + 43.4 + 0.2}]
set column_extra [expr {4.0 + 12.0 + 12.0}]
set die_ratio    1.4
set a 4.0
set b [expr {$row_extra - $die_ratio * $column_extra}]
set c [expr {-2.0 * $die_ratio * $core_area}]
set width  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# The four SRAMs stand side by side along the south edge with a channel of
# rows in front of each of the three pin edges (macros.tcl). A channel must
# hold the hold buffers of the SRAM inputs beside their pins (about five an
# input, 2 um of row), the SRAM-side stations and the 2 um keep-out.
set channel $::env(PART_MACRO_CHANNEL)
set row_width [expr {$macro_width + 3 * $channel + 1.0}]
set aspect_width $width
set width  [expr {max($width, $row_width)}]
set height [expr {$core_area / $width}]

# Width on 0.432 um (eight sites, nine M5 tracks), height on two rows, with
# the core inset by the same steps so that rows and sites stay whole.
set x_step  0.432
set y_step  0.54
set x_inset 0.432
set y_inset 0.54
set die_width  [expr {ceil(($width + 2 * $x_inset) / $x_step) * $x_step}]
set die_height [expr {ceil(($height + 2 * $y_inset) / $y_step) * $y_step}]

# The outline was fixed at RTL freeze, and the top's floorplan and the
# die are built around it, so a netlist of another size keeps it. The
# derived outline is printed for comparison.
if {[info exists ::env(PART_FROZEN_OUTLINE)]} {
    puts [format "  derived die        %.3f x %.3f um, frozen outline used" $die_width $die_height]
    lassign $::env(PART_FROZEN_OUTLINE) die_width die_height
}
set core_width  [expr {$die_width - 2 * $x_inset}]
set core_height [expr {$die_height - 2 * $y_inset}]

puts "Outline of tkr_part"
puts [format "  standard cells     %6d   %8.1f um2" $cell_count $cell_area]
puts [format "  scan swap          %6d   %8.1f um2 more" $flop_count $scan_area]
puts [format "  macros                      %8.1f um2" $macro_area]
puts [format "  core area          %8.1f / %.2f = %8.1f um2" $placed_area $utilization $core_area]
puts [format "  die 1.4 : 1        4 w + %.1f = 1.4 (2 h + %.0f), w h = A: w = %.2f um" \
    $row_extra $column_extra $aspect_width]
puts [format "  SRAM row           %.2f + 3 x %.1f + 1 = %.2f um least width" $macro_width $channel $row_width]
puts [format "  w, h               %.2f um, %.2f um = %.1f um2 / w" $width $height $core_area]
puts [format "  die                %.3f x %.3f um" $die_width $die_height]
puts [format "  core               %.3f x %.3f um, utilization %.1f %%" \
    $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts [format "  die of eight       %.1f x %.1f um, %.3f : 1" [expr {4 * $die_width + $row_extra}] \
    [expr {2 * $die_height + $column_extra}] \
    [expr {(4 * $die_width + $row_extra) / (2 * $die_height + $column_extra)}]]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $x_inset $y_inset \
    [expr {$die_width - $x_inset}] [expr {$die_height - $y_inset}]]
