# ---------------------------------------------------------------------------
# bumps.tcl
# Bump landings on the M9 straps as supply sources
# ---------------------------------------------------------------------------
# Sourced in a session that holds the top's grid. Each bump of the 50 um
# grid lands on the M9 straps of its own net under its 16 um pad; a feed
# point every 2 um along each such strap stands for the landing.

source $::env(NEFTA_FLOW_DIR)/geometry.tcl

set feed_step 2.0

# M9 straps of one net as {left right bottom top} in um
proc m9_straps {net_name} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $straps
}

# Feed points of every landing, by net
# Bumps alternate VDD and VSS along both axes of the grid.
proc bump_feed_points {} {
  set half [expr {$::bump_landing / 2.0}]
  set points [dict create VDD {} VSS {}]
  set landings [dict create VDD {} VSS {}]
  set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
  for {set column 0} {$column < $::bump_columns} {incr column} {
    for {set row 0} {$row < $::bump_rows} {incr row} {
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      set x [expr {$::bump_x0 + $column * $::bump_pitch}]
      set y [expr {$::bump_y0 + $row * $::bump_pitch}]
      dict lappend landings $net [list $x $y]
      set found 0
      foreach strap [dict get $straps $net] {
        lassign $strap left right bottom top
        set centre [expr {($left + $right) / 2.0}]
        if {abs($centre - $x) > $half} {
          continue
        }
        incr found
        for {set feed [expr {$y - $half}]} {$feed <= $y + $half + 1e-6} {set feed [expr {$feed + $::feed_step}]} {
          if {$feed >= $bottom && $feed <= $top} {
            dict lappend points $net [list $centre $feed]
          }
        }
      }
      if {$found == 0} {
        error [format "bump %s at (%.2f, %.2f) lands on no M9 strap of its net" $net $x $y]
      }
    }
  }
  return [list $points $landings]
}

# Sources for sign-off, as its [power] table
proc write_bump_sources {file_name points} {
  set channel [open $file_name w]
  puts $channel "# Generated file: bump landings of nefta_che as M9 feed points (um)."
  puts $channel "# Written by flow/nefta_che/write_bumps.tcl (make top-bumps-update);"
  puts $channel "# make top-bumps fails when the layout's grid no longer gives this file."
  puts $channel "\[power\]"
  foreach net {VDD VSS} {
    set entries {}
    foreach point [dict get $points $net] {
      lassign $point x y
      lappend entries [format {  ["M9", %.3f, %.3f]} $x $y]
    }
    puts $channel "sources.$net = \["
    puts $channel [join $entries ",\n"]
    puts $channel "\]"
  }
  close $channel
}
