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
# taken for the scan netlist. The west station's 1,024 data flops
# (u_west.beat_data) stand in the west strip between the act_data pins and
# column 0, not in the top column, and are counted apart.

set cell_area 0.0
set scan_area 0.0
set west_station_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match {u_west.beat_data*} [$inst getName]]} {
        set west_station_area [expr {$west_station_area + \
            [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        continue
    }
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
# stand in the column. top_growth leaves room for the buffers that placement
# adds (about 20%) and for the placer's inflation of cells where the bank and
# FP4 buses converge (about 25%). The column has the fixed width that gives
# the specification's die, and the floorplan stops if the top's cells would
# fill it beyond column_density_limit (setup.tcl). Narrower than the cells
# needed, the column spilled its logic into the middle and north channels.

set density $column_density
set column_height [expr {[ord::dbu_to_microns $die_height] - 2 * $core_inset}]
set needed [expr {($cell_area + $scan_area) * $top_growth / ($density * $column_height) + 2 * $partition_halo}]
set column [grid_snap $top_column $origin_grid round]
set column_fill [expr {($cell_area + $scan_area) * $top_growth / \
    (([ord::dbu_to_microns $column] - 2 * $partition_halo) * $column_height)}]
if {$column_fill > $column_density_limit} {
    error [format "floorplan.tcl: the top's cells need %.2f of the %.3f um column, above %.2f" \
        $column_fill [ord::dbu_to_microns $column] $column_density_limit]
}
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
puts [format "  west station       %8.1f um2 before scan, in the west strip" $west_station_area]
puts [format "  top column         %8.1f x %.2f / (%.2f x %.1f) + 2 x %.2f = %.2f um at %.2f, %.3f um used at %.3f" \
    [expr {$cell_area + $scan_area}] $top_growth $density $column_height $partition_halo $needed \
    $density [ord::dbu_to_microns $column] $column_fill]
puts [format "  channels           column %.3f, middle %.3f, north %.3f um" \
    [ord::dbu_to_microns [expr {$column_pitch - $part_width}]] \
    [ord::dbu_to_microns [expr {$row_pitch - $part_height}]] \
    [ord::dbu_to_microns [expr {$die_height - $north_row_top}]]]
puts [format "  die                %8.3f x %.3f um, %.3f : 1" \
    [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
    [expr {double($die_width) / $die_height}]]
