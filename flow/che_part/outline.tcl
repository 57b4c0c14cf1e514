# ---------------------------------------------------------------------------
# outline.tcl
# Partition outline from the synthesized cell area
# ---------------------------------------------------------------------------
# Runs before initialize_floorplan and sets DIE_AREA and CORE_AREA.

source $::env(CHE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Each flop counts at the area of the scan twin that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core area at the target utilisation
# Taps are not placed yet: they are allowed for as a share of the core, and
# the repair that placement makes as a share of the cell area.
set placed_area [expr {$cell_area * $che::repair_growth + $macro_area}]
set core_area [expr {$placed_area / ($che::utilisation - $che::tap_share)}]

# Height from the two SRAM tiers and the bands
set tiers_height [expr {2 * $che::sram_height + $che::port_band + $che::logic_band}]
set core_width [expr {$core_area / $tiers_height}]

# Unit channel width
# The core is as wide as the widest tier, whose unit channels take what the
# SRAMs and plain channels leave.
set tiers [sram_tiers $block]
set channel [unit_channel $tiers $core_width]
if {$channel < $che::channel_min} {
  error "outline: unit channels of $channel um are narrower than $che::channel_min um"
}
set core_width [tcl::mathfunc::max {*}[lmap tier $tiers {tier_width $tier $channel}]]
set core_width [snap_up $core_width $che::x_grid]
set core_height [snap_up [expr {$core_area / $core_width}] $che::y_grid]

# Outline
set margin $che::core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.1f um2 (scan twins), macros %.1f um2, core %.1f x %.1f um, unit channel %.2f um" \
  $cell_area $macro_area $core_width $core_height $channel]
