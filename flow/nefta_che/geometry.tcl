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
#               = 2 x 205.2 + 25.11 + 2 x 2.16 = 439.830 um
#   spine       26,000 cells x 0.22 um^2 = 5,700 um^2 of cells; with the
#               clock root, root gates and the repeaters of 1,536 RE and
#               estimate lines at 40% density over 720 um this needs 20 um,
#               plus two rows of halo at each partition edge: 25.11 um
#               (93 rows)
#   margin      2.16 um (8 rows) keeps the partitions off the die edge,
#               where the M7 pins and the ends of the grid lie
# Every figure is a whole number of rows (0.27 um) and sites (0.054 um).

set part_master [[ord::get_db] findMaster che_part]
set ::part_width  [ord::dbu_to_microns [$part_master getWidth]]
set ::part_height [ord::dbu_to_microns [$part_master getHeight]]

# Fixed sizes
set ::edge_margin  2.16
set ::spine_height 25.11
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
