# ---------------------------------------------------------------------------
# edge_buffers.tcl
# Strong clock buffers moved away from the SRAMs' row ends
# ---------------------------------------------------------------------------
# The partition grid has no M5 strap inside an SRAM's halo, so a cell at a
# row end beside an SRAM draws its current over the M1 and M2 rails from
# one side only. Sign-off's drop analysis of the layout of the flow of
# commit 6246fe9 read 3.43 mV on VDD (0.54%, limit 0.4%) and 3.00 mV on
# VSS (0.48%) at BUFx24 clock buffers there; the worst cell elsewhere read
# 2.26 mV. Sourced by eco.tcl, after remove_fillers and before the
# legalisation, with every other cell where it stays.

# Clearance between an SRAM's halo and a strong clock buffer, in um
# One strap pitch on M5 (2.7 um) puts a VDD and a VSS strap between the
# halo and the buffer, with room for rounding to the placement sites.
set edge_clearance 3.0

# Halo around each SRAM, in um, as the floorplan sets it (config.mk)
set edge_halo 1.08

# Clock buffers counted as strong: drive x10 and up
set edge_masters {^BUFx(1[0-9]|2[0-9])}

# Search for a free place: rows above and below, and distance along a row, in um
set edge_search_rows 6
set edge_search_x 12.0

# SRAM outlines with their halo, in database units
proc edge_walls {block halo} {
  set halo_dbu [expr {round($halo * [[$block getTech] getDbUnitsPerMicron])}]
  set walls {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend walls [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
                        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] \
                        [$inst getName]]
  }
  return $walls
}

# Distance from a span x0..x1 on rows y0..y1 to the nearest wall in the
# same rows, in database units; a large number where no wall is beside it
proc edge_wall_gap {walls x0 y0 x1 y1} {
  set gap 1000000000
  foreach wall $walls {
    lassign $wall wx0 wy0 wx1 wy1
    if {$y1 <= $wy0 || $y0 >= $wy1} {
      continue
    }
    if {$x0 >= $wx1} {
      set gap [expr {min($gap, $x0 - $wx1)}]
    } elseif {$x1 <= $wx0} {
      set gap [expr {min($gap, $wx0 - $x1)}]
    } else {
      set gap -1
    }
  }
  return $gap
}

# Strong clock buffers that lie within the clearance of a wall
proc edge_buffers {block walls clearance_dbu masters} {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp $masters [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[edge_wall_gap $walls [$box xMin] [$box yMin] [$box xMax] [$box yMax]] < $clearance_dbu} {
      lappend found $inst
    }
  }
  return $found
}

# Moves each strong clock buffer near a wall to the nearest free place on
# the sites of a row, at least the clearance from every wall. Returns the
# moved instances; an error where no place is found.
proc edge_buffer_moves {block clearance halo masters search_rows search_x} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set clearance_dbu [expr {round($clearance * $dbu)}]
  set search_dbu [expr {round($search_x * $dbu)}]
  set walls [edge_walls $block $halo]
  set movers [edge_buffers $block $walls $clearance_dbu $masters]
  if {[llength $movers] == 0} {
    return {}
  }

  # Row segments by their lower edge: {x0 x1 site_width orient}
  set segments [dict create]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }

  # Occupied spans by row, from every placed cell but the movers
  set mover_names [dict create]
  foreach inst $movers {
    dict set mover_names [$inst getName] 1
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $mover_names [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }

  set moved {}
  foreach inst $movers {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x_now [$box xMin]
    set y_now [$box yMin]
    set best {}
    set best_cost 1000000000
    for {set step [expr {-$search_rows}]} {$step <= $search_rows} {incr step} {
      set y [expr {$y_now + $step * $row_height}]
      if {![dict exists $segments $y]} {
        continue
      }
      set spans {}
      if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
          lassign $span s0 s1
          if {$s1 > $x_now - $search_dbu - $width && $s0 < $x_now + $search_dbu + $width} {
            lappend spans $span
          }
        }
      }
      foreach segment [dict get $segments $y] {
        lassign $segment r0 r1 site orient
        set first [expr {$r0 + (($x_now - $search_dbu - $r0 + $site - 1) / $site) * $site}]
        for {set x [expr {max($r0, $first)}]} {$x + $width <= $r1 && $x <= $x_now + $search_dbu} {incr x $site} {
          set cost [expr {abs($x - $x_now) + abs($y - $y_now)}]
          if {$cost >= $best_cost} {
            continue
          }
          if {[edge_wall_gap $walls $x $y [expr {$x + $width}] [expr {$y + $row_height}]] < $clearance_dbu} {
            continue
          }
          set free 1
          foreach span $spans {
            lassign $span s0 s1
            if {$x < $s1 && $x + $width > $s0} {
              set free 0
              break
            }
          }
          if {$free} {
            set best [list $x $y $orient]
            set best_cost $cost
          }
        }
      }
    }
    if {$best eq {}} {
      error "eco: no free place for [$inst getName] within $search_x um and $search_rows rows"
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    lappend moved $inst
  }
  return $moved
}

# Clearance of each moved buffer after legalisation; an error where one
# is still too close, since then the drop stays.
proc edge_buffer_check {block insts clearance halo} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set clearance_dbu [expr {round($clearance * $dbu)}]
  set walls [edge_walls $block $halo]
  set close 0
  foreach inst $insts {
    set box [$inst getBBox]
    set gap [edge_wall_gap $walls [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$gap < $clearance_dbu} {
      puts "eco: [$inst getName] [expr {double($gap) / $dbu}] um from an SRAM's halo"
      incr close
    }
  }
  if {$close > 0} {
    error "eco: $close moved clock buffers still lie within $clearance um of an SRAM's halo"
  }
  puts "eco: [llength $insts] moved clock buffers lie $clearance um or more from every SRAM's halo"
}
