# ---------------------------------------------------------------------------
# pins.tcl
# Top pin sides: RE north, estimates south, control west
# ---------------------------------------------------------------------------
# The flow's pin placer then assigns tracks: M7 on the north and south
# edges, M4 and M6 on the west edge.

source $::env(NEFTA_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]

# Ports by name
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return $names
}

proc bus_bit {name} {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}

# Control pins near the centre
# The sequencer and the RE capture valid sit at the spine's centre, so the
# handshake and request pins take 20 um west of the centre on the north
# edge, clear of u_part2's RE band, and the middle 40 um on the south edge.
set centre_left  [expr {$::spine_centre - 20.0}]
set centre_right [expr {$::spine_centre + 20.0}]
set north_control {}
foreach pattern {re_valid re_ready re_tag* re_req_*} {
  lappend north_control {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $north_control -region top:$centre_left-$::spine_centre

set south_control {}
foreach pattern {est_valid* est_tag_*} {
  lappend south_control {*}[port_names $pattern]
}
set_io_pin_constraint -pin_names $south_control -region bottom:$centre_left-$centre_right

# Partition pin bands
# The x range of a group of the partition's own pins; the mirrored north
# row keeps x, so one band serves both rows of a column.
proc partition_band {pattern} {
  set master [[ord::get_db] findMaster che_part]
  set left 1e9
  set right -1e9
  foreach mterm [$master getMTerms] {
    if {![string match $pattern [$mterm getName]]} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set left  [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
        set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
      }
    }
  }
  return [list $left $right]
}

# RE data and estimates in line with the partition pins
# Bits 128p..128p+127 of re_data feed u_part<p> and bits 64p..64p+63 of
# est_data leave it; each column's pins sit straight above (below) the
# band of the partition's re_* (est_*) pins, so that each line runs
# straight down M7 to its spine register and on to the partition.
for {set column 0} {$column < 4} {incr column} {
  set re_bits($column) {}
  set est_bits($column) {}
}
foreach name [port_names re_data*] {
  set column [expr {([bus_bit $name] / 128) % 4}]
  lappend re_bits($column) $name
}
foreach name [port_names est_data*] {
  set column [expr {([bus_bit $name] / 64) % 4}]
  lappend est_bits($column) $name
}
lassign [partition_band re_*] re_left re_right
lassign [partition_band est_*] est_left est_right
puts [format "Partition pin bands: re_* %.2f to %.2f um, est_* %.2f to %.2f um" \
  $re_left $re_right $est_left $est_right]

# Band width for a pin group
# A column's pins take every third M7 track (PLACE_PINS_ARGS), and the
# grid's M7 straps block about 45% of the slots, so a narrow partition band
# is widened about its centre to 2.4 times the bare track need.
set m7_pitch [[[ord::get_db_tech] findLayer M7] getPitch]
set m7_pitch [ord::dbu_to_microns $m7_pitch]
proc pin_region {left right count pitch} {
  set needed [expr {2.4 * $count * 3.0 * $pitch}]
  set width [expr {$right - $left}]
  if {$width >= $needed} {
    return [list $left $right]
  }
  set centre [expr {($left + $right) / 2.0}]
  return [list [expr {$centre - $needed / 2.0}] [expr {$centre + $needed / 2.0}]]
}

for {set column 0} {$column < 4} {incr column} {
  set x $::column_left($column)
  lassign [pin_region $re_left $re_right [llength $re_bits($column)] $m7_pitch] left right
  set_io_pin_constraint -pin_names $re_bits($column) \
    -region top:[expr {$x + $left}]-[expr {$x + $right}]
  lassign [pin_region $est_left $est_right [llength $est_bits($column)] $m7_pitch] left right
  set_io_pin_constraint -pin_names $est_bits($column) \
    -region bottom:[expr {$x + $left}]-[expr {$x + $right}]
}

# West edge within the spine
# AXI4-Lite, scan, test mode, clocks and reset enter the spine's west end.
set west {}
foreach pattern {axi_* scan_* test_mode clk aclk rst_n} {
  lappend west {*}[port_names $pattern]
}
set west_bottom [expr {$::spine_bottom + 1.0}]
set west_top    [expr {$::spine_top - 1.0}]
set_io_pin_constraint -pin_names $west -region left:$west_bottom-$west_top
