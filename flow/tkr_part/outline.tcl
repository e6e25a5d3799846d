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
# cluster (10 um), three column channels (10 um) and the top column (22 um),
# and its height is 2 h plus the middle and north channels (12 um each).
# A die of 1.4 : 1 then gives h = (4 w + 62) / 2.8 - 12, and w follows from
# w h = core area.
set row_extra    62.0
set column_extra 24.0
set die_ratio    1.4
set a [expr {4.0 / (2.0 * $die_ratio)}]
set b [expr {$row_extra / (2.0 * $die_ratio) - $column_extra / 2.0}]
set width  [expr {(-$b + sqrt($b * $b + 4.0 * $a * $core_area)) / (2.0 * $a)}]

# The four SRAMs stand side by side along the south edge with 14 um of rows
# in front of each of the three pin-facing channels (macros.tcl), which sets
# a least width. The utilization is kept, so the height gives way.
set channel 14.0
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
set core_width  [expr {$die_width - 2 * $x_inset}]
set core_height [expr {$die_height - 2 * $y_inset}]

puts "Outline of tkr_part"
puts [format "  standard cells     %6d   %8.1f um2" $cell_count $cell_area]
puts [format "  scan swap          %6d   %8.1f um2 more" $flop_count $scan_area]
puts [format "  macros                      %8.1f um2" $macro_area]
puts [format "  core area          %8.1f / %.2f = %8.1f um2" $placed_area $utilization $core_area]
puts [format "  die 1.4 : 1        w = %.2f um, h = (4 w + %.0f) / 2.8 - 12" $aspect_width $row_extra]
puts [format "  SRAM row           %.2f + 3 x %.0f + 1 = %.2f um least width" $macro_width $channel $row_width]
puts [format "  w, h               %.2f um, %.2f um = %.1f um2 / w" $width $height $core_area]
puts [format "  die                %.3f x %.3f um" $die_width $die_height]
puts [format "  core               %.3f x %.3f um, utilization %.1f %%" \
    $core_width $core_height [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts [format "  die of eight       %.1f x %.1f um, %.2f : 1" [expr {4 * $die_width + $row_extra}] \
    [expr {2 * $die_height + $column_extra}] \
    [expr {(4 * $die_width + $row_extra) / (2 * $die_height + $column_extra)}]]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $x_inset $y_inset \
    [expr {$die_width - $x_inset}] [expr {$die_height - $y_inset}]]
