# ---------------------------------------------------------------------------
# geometry.tcl
# Top floorplan sizes derived from the partition outline
# ---------------------------------------------------------------------------
# Sourced by every floorplan, grid and analysis step of the top, so that
# all of them follow the partition's LEF as its flow resizes it.
#
# Die derivation
#   partition   W x H from the che_part LEF (the partition flow sizes it
#               at 63% utilisation; 181.008 x 205.2 um at its last placement)
#   width       4 partitions abutted + 2 edge margins
#               = 4 x 181.008 + 2 x 2.16 = 728.352 um
#   height      2 partitions + spine + 2 edge margins
#               = 2 x 205.2 + 55.08 + 2 x 2.16 = 469.800 um
#   spine       set by the nets that run along it, not by its cells.
#               Up to 1,400 nets cross one vertical cut of the spine
#               (x = 350 um, counted from the placed top). Horizontal
#               tracks per um of spine height, at the flow's 25% routing
#               reserve, with the M6 straps' 16% taken off:
#                 M2 27.8 x 0.75            = 20.8
#                 M4 20.8 x 0.75            = 15.6
#                 M6 15.6 x 0.75 x 0.84     =  9.8
#                 total                       46.2 tracks per um
#               The crossing nets may take 55% of them; the rest serves
#               the local nets and the cells' pin access on M2:
#               1,400 / 0.55 / 46.2 = 55.1 um, rounded to 204 rows,
#               55.08 um. At 25.11 um the crossings asked for 121% of the
#               tracks and global routing did not converge; at 48.6 um
#               (62%) it left 4 tracks over.
#   margin      2.16 um (8 rows) keeps the partitions off the die edge,
#               where the M7 pins and the ends of the grid lie
# Every figure is a whole number of rows (0.27 um) and sites (0.054 um).

set part_master [[ord::get_db] findMaster che_part]
set ::part_width  [ord::dbu_to_microns [$part_master getWidth]]
set ::part_height [ord::dbu_to_microns [$part_master getHeight]]

# Fixed sizes
set ::edge_margin  2.16
set ::spine_height 55.08
set ::row_height   0.27

# Die and spine
set ::die_width    [expr {4 * $::part_width + 2 * $::edge_margin}]
set ::die_height   [expr {2 * $::part_height + $::spine_height + 2 * $::edge_margin}]
set ::spine_bottom [expr {$::edge_margin + $::part_height}]
set ::spine_top    [expr {$::spine_bottom + $::spine_height}]
set ::spine_centre [expr {$::die_width / 2.0}]

# Partition columns
# Column c holds u_part<c> in the north row and u_part<c+4> in the south.
for {set column 0} {$column < 4} {incr column} {
  set ::column_left($column)  [expr {$::edge_margin + $column * $::part_width}]
  set ::column_right($column) [expr {$::column_left($column) + $::part_width}]
}

# Bump grid
# 50 um pitch over the whole outline, centred on the die; VDD and VSS
# alternate along both axes, each bump a 16 um landing.
set ::bump_pitch   50.0
set ::bump_landing 16.0
set ::bump_columns [expr {int(floor(($::die_width - $::bump_landing) / $::bump_pitch)) + 1}]
set ::bump_rows    [expr {int(floor(($::die_height - $::bump_landing) / $::bump_pitch)) + 1}]
set ::bump_x0 [expr {($::die_width - ($::bump_columns - 1) * $::bump_pitch) / 2.0}]
set ::bump_y0 [expr {($::die_height - ($::bump_rows - 1) * $::bump_pitch) / 2.0}]
