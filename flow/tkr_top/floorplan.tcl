# ============================================================================
# floorplan.tcl
# Die and core outline of tkr_top
# ============================================================================
# Sourced before the flow initializes the floorplan. The height follows from
# the partition abstract: two rows of copies with the south strip and the
# middle and north channels (setup.tcl). The width adds the west strip, four
# columns with their channels, and the top column, which is sized here from
# the top's own cells.

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]

# ----------------------------------------------------------------------------
# Top cell area
# ----------------------------------------------------------------------------
# Every flop becomes its SDFH scan twin after the floorplan, so the area is
# taken for the scan netlist.

set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
        set twin [$db findMaster $twin_name]
        set scan_area [expr {$scan_area + [ord::dbu_to_microns [$twin getWidth]] * \
            [ord::dbu_to_microns [$twin getHeight]] - $area}]
    }
}

# ----------------------------------------------------------------------------
# Top column
# ----------------------------------------------------------------------------
# The merge, side tile, gather, crossbar, output registers and register block
# stand in the column at column_density (setup.tcl). top_growth leaves room for
# the buffers that placement adds (about 20%) and for the placer's inflation
# of cells where the bank and FP4 buses converge (about 25%). Narrower, the
# column spilled its logic into the middle and north channels. It is never
# narrower than the plan's.

set density $column_density
set column_height [expr {[ord::dbu_to_microns $die_height] - 2 * $core_inset}]
set needed [expr {($cell_area + $scan_area) * $top_growth / ($density * $column_height) + 2 * $partition_halo}]
set column [grid_snap [expr {max($top_column, $needed)}] $origin_grid ceil]
set die_width [expr {[grid_snap [ord::dbu_to_microns $east_column_x] $origin_grid ceil] + $column}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set inset [ord::microns_to_dbu $core_inset]

set ::env(DIE_AREA) [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set ::env(CORE_AREA) [list \
    [ord::dbu_to_microns $inset] \
    [ord::dbu_to_microns $inset] \
    [ord::dbu_to_microns [expr {$die_width - $inset}]] \
    [ord::dbu_to_microns [expr {$die_height - $inset}]]]

puts "Outline of tkr_top"
puts [format "  partition          %8.3f x %.3f um" $part_um_width $part_um_height]
puts [format "  top cells          %8.1f um2, %.1f um2 more as scan" $cell_area $scan_area]
puts [format "  top column         %8.1f x %.2f / (%.2f x %.1f) + 2 x %.2f = %.2f um, %.3f um used" \
    [expr {$cell_area + $scan_area}] $top_growth $density $column_height $partition_halo $needed \
    [ord::dbu_to_microns $column]]
puts [format "  channels           column %.3f, middle %.3f, north %.3f um" \
    [ord::dbu_to_microns [expr {$column_pitch - $part_width}]] \
    [ord::dbu_to_microns [expr {$row_pitch - $part_height}]] \
    [ord::dbu_to_microns [expr {$die_height - $north_row_top}]]]
puts [format "  die                %8.3f x %.3f um, %.3f : 1" \
    [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
    [expr {double($die_width) / $die_height}]]
