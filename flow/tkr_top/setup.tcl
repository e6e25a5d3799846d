# ============================================================================
# setup.tcl
# Floorplan and grid numbers of tkr_top
# ============================================================================
# Lengths in um. The scripts under scripts/ read the plain 'set NAME NUMBER'
# lines of this file, so keep numbers on such lines.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Partition copies go on a 192 nm grid, the common multiple of the M4 (48 nm)
# and M6 (64 nm) track pitches, so R0 copies keep their edge pins on track.
set origin_grid          0.192

set west_strip           10.0
set south_strip          4.0
set column_channel       10.0
set middle_channel       12.0
set north_channel        12.0
# The column width gives the specification's die of 434.688 x 304.320 um.
# The sizing below only checks that the top's cells fit it.
set top_column           50.688
set top_growth           1.5
# Utilization that the top column is sized for, apart from the placer's
# target density (PLACE_DENSITY), and the most that the fixed column may
# need before the floorplan stops
set column_density       0.50
set column_density_limit 0.55
set max_channel          12.0
set west_cluster_height  9.0
set act_spread           1.5

set core_inset           1.08
set partition_halo       1.08
# The grid's halo is thinner on the north side so that the middle channel's
# M5 straps reach the first VDD rail above the south partitions. At 1.0
# pdngen still drops the via on that rail, because it touches the keep-out
# drawn around the partition.
set grid_halo_north      0.95
set max_utilization      0.60

# Fill entry region over the centre column channel, and the stations over
# the outer column channels, in the north channel
set fill_entry_width     40.0
set fill_station_width   24.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_pitch           0.54
set m5_width             0.12
set m5_spacing           0.072
set m5_pitch             5.4
set m6_width             0.288
set m6_spacing           0.096
set m6_pitch             10.8
set m6_partition_step    2
set m7_width             0.544
set m7_spacing           0.256
set m7_pitch             10.8
# M8 at its maximum width, which asks for 1.0 spacing
set m8_width             2.0
set m8_spacing           1.0
set m8_pitch             6.0
set m9_width             1.6
set m9_spacing           2.4
set m9_pitch             8.0

set bump_pitch           40.0
set bump_pad             16.0
set bump_margin          8.0
set bump_points_per_strap 4

# ----------------------------------------------------------------------------
# Derived placement
# ----------------------------------------------------------------------------
# Computed from the partition abstract once a session has loaded it. Every
# number below is in database units.

proc grid_snap {length grid mode} {
    set step [ord::microns_to_dbu $grid]
    set units [expr {double([ord::microns_to_dbu $length]) / $step}]
    return [expr {int([tcl::mathfunc::$mode $units]) * $step}]
}

set part_master [[ord::get_db] findMaster tkr_part]
if {$part_master eq "NULL"} {
    error "setup.tcl: no abstract of tkr_part is loaded"
}
set part_width  [$part_master getWidth]
set part_height [$part_master getHeight]
set part_um_width  [ord::dbu_to_microns $part_width]
set part_um_height [ord::dbu_to_microns $part_height]

set column_pitch [grid_snap [expr {$part_um_width + $column_channel}] $origin_grid round]
set row_pitch    [grid_snap [expr {$part_um_height + $middle_channel}] $origin_grid floor]
set first_column [grid_snap $west_strip $origin_grid round]
set first_row    [grid_snap $south_strip $origin_grid round]

set die_height [grid_snap [ord::dbu_to_microns [expr {$first_row + $row_pitch + $part_height}]] $origin_grid floor]
set die_height [expr {$die_height + [grid_snap $north_channel $origin_grid floor]}]

# Partition u_part_N stands in row N / 4 (0 south) and column N % 4 (0 west)
for {set index 0} {$index < 8} {incr index} {
    set part_x($index) [expr {$first_column + ($index % 4) * $column_pitch}]
    set part_y($index) [expr {$first_row + ($index / 4) * $row_pitch}]
}

set east_column_x [expr {$part_x(3) + $part_width}]

# The top column's width follows from the top's cells (floorplan.tcl), so
# once the die exists its width is read back.
set die [[ord::get_db_block] getDieArea]
if {[$die dx] > 0} {
    set die_width [$die dx]
}
set north_row_top [expr {$part_y(4) + $part_height}]

# The west cluster and its handshake pins stand at the west end of the
# middle channel, so that each row's act_data pins and station flops have
# the strip beside the row to themselves. With the cluster's box beside the
# south row, the station's wires around it overflowed the strip (r21).
set west_cluster_y [expr {($part_y(0) + $part_height + $part_y(4)) / 2}]
set centre_channel_x [expr {($part_x(1) + $part_width + $part_x(2)) / 2}]
