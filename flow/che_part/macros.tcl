# ---------------------------------------------------------------------------
# macros.tcl
# SRAM placement in two tiers around unit channels
# ---------------------------------------------------------------------------

source $::env(CHE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Unit channel from the outline
set tiers [sram_tiers $block]
set channel [unit_channel $tiers [expr {$core_right - $core_left}]]

# Tier rows
# The lower tier sits flush on the core's south edge, so no short rows are
# left under it. The upper tier leaves the port band along the north edge,
# which faces the spine.
set lower_y $core_bottom
set upper_y [expr {$core_top - $che::port_band - $che::sram_height}]
set upper_y [expr {$core_bottom + [snap_down [expr {$upper_y - $core_bottom}] $che::y_grid]}]

# Place one SRAM
proc place_sram {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round([snap_down $x 0.054] * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Plain channel between two groups: routing only
# The blockage is soft: taps and end caps stand in the channel's rows, and
# the detailed placer refuses fixed cells under a hard one (DPL-9532).
proc block_channel {x_left x_right y_bottom y_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x_left * $dbu)}] [expr {round($y_bottom * $dbu)}] \
    [expr {round($x_right * $dbu)}] [expr {round($y_top * $dbu)}]]
  $blockage setSoft
  return $blockage
}

# Groups, west to east
# A pair's west SRAM is mirrored (MY), so the pins of both face the channel
# between them. Neighbouring groups stand back to back across a plain channel.
foreach tier $tiers y [list $upper_y $lower_y] {
  set x $core_left
  set last [expr {[llength $tier] - 1}]
  foreach group $tier {
    set west [find_sram $block [lindex $group 0]]
    place_sram $west $x $y MY
    set x [expr {$x + $che::sram_width + $channel}]
    if {[llength $group] == 2} {
      set east [find_sram $block [lindex $group 1]]
      place_sram $east $x $y R0
      set x [expr {$x + $che::sram_width}]
    }
    if {$group ne [lindex $tier $last]} {
      block_channel $x [expr {$x + $che::plain_channel}] $y [expr {$y + $che::sram_height}]
      set x [expr {$x + $che::plain_channel}]
    }
  }
}

puts [format "macros: unit channel %.3f um, tiers at y %.2f and %.2f um" $channel $lower_y $upper_y]
