# ---------------------------------------------------------------------------
# geometry.tcl
# Partition floorplan sizes and helpers
# ---------------------------------------------------------------------------
# All sizes in um.

namespace eval che {
  # Utilisation of cells, taps and macros over the core
  variable utilisation 0.63

  # Taps at 25 um on every row, with end caps at each row segment
  variable tap_share 0.006

  # Cell area that placement repair adds (buffers, resizing): 4.6 to 5% in
  # the first placed runs, so the outline leaves room for it
  variable repair_growth 1.05

  # fakeram_256x128, placed upright
  variable sram_width 16.72
  variable sram_height 84.0

  # Port registers and descrambler along the spine-facing (north) edge
  variable port_band 10.8

  # Lane-to-profile and lane-to-residual traffic between the tiers
  variable logic_band 21.6

  # Gap between back-to-back SRAMs: routing only
  variable plain_channel 10.8

  # Narrowest unit channel that still takes the SRAM pins' hold buffers
  variable channel_min 8.0

  # Keep-out around each SRAM, rows cut by the tap step
  variable halo 1.08

  # Die edge to core: a multiple of both the row height and the M4 pitch
  variable core_margin 2.16

  # Placement grids: sites in x; rows and M4 tracks in y
  variable x_grid 0.432
  variable y_grid 2.16
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# Scan twin of a plain flop, or empty
proc scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

# SRAM tiers by unit, west to east
# Each group faces its SRAMs' pins into the unit's channel: a pair is
# {west east}, the west one mirrored. A single SRAM faces east.
proc sram_tiers {block} {
  set lanes [lsort -integer -unique [lmap inst [find_srams $block *u_sram_ta*] {lane_index $inst}]]
  set upper {}
  foreach lane $lanes {
    lappend upper [list "lane $lane ta" "lane $lane tb"]
  }
  lappend upper {*u_sram_d0* *u_sram_d1*}
  set lower {{*u_sram_d2* *u_sram_d3*} {*u_sram_c0* *u_sram_c1*} {*u_sram_c2*}}
  list $upper $lower
}

# SRAM instances whose names fit a pattern
proc find_srams {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Lane of a lane SRAM, from its generate index
proc lane_index {inst} {
  regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
  return $lane
}

# One SRAM of a tier plan entry
proc find_sram {block entry} {
  if {[lindex $entry 0] eq "lane"} {
    lassign $entry - lane bank
    set found {}
    foreach inst [find_srams $block *u_sram_${bank}*] {
      if {[lane_index $inst] == $lane} {
        lappend found $inst
      }
    }
  } else {
    set found [find_srams $block $entry]
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match '$entry'"
  }
  return [lindex $found 0]
}

# Width of a tier for a given unit channel
proc tier_width {tier channel} {
  set width [expr {([llength $tier] - 1) * $che::plain_channel}]
  foreach group $tier {
    set width [expr {$width + [llength $group] * $che::sram_width + $channel}]
  }
  return $width
}

# Widest unit channel that fits every tier into a core width
proc unit_channel {tiers core_width} {
  set channel 1e9
  foreach tier $tiers {
    set fixed [tier_width $tier 0]
    set fits [expr {($core_width - $fixed) / [llength $tier]}]
    set channel [expr {min($channel, $fits)}]
  }
  snap_down $channel $che::x_grid
}
