# ---------------------------------------------------------------------------
# check_top_floorplan.tcl
# Placed top against its floorplan targets
# ---------------------------------------------------------------------------
# openroad -exit flow/check_top_floorplan.tcl, with TOP_DEF the placed DEF,
# PART_VIEWS_DIR the partition views and TOP_CONFIG the flow settings
# (default flow/nefta_che/config.mk). Exits 1 when any target is missed.

# Targets
set top_layer      M7
set edge_layer     M7
set west_layers    {M4 M6}
set power_layers   {M8 M9}
set part_layer     M6
set least_halo     0.5
set columns        4

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Views and layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PART_VIEWS_DIR)/che_part.lef
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# Floorplan geometry, as the flow derives it from the partition outline
set ::env(NEFTA_FLOW_DIR) [file normalize flow/nefta_che]
source $::env(NEFTA_FLOW_DIR)/geometry.tcl

# Flow settings
set config_file flow/nefta_che/config.mk
if {[info exists ::env(TOP_CONFIG)]} {
  set config_file $::env(TOP_CONFIG)
}
set settings {}
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Die
set die [$block getDieArea]
# The layout's own size under names of its own: this script runs at global
# scope, where die_width is the target from geometry.tcl.
set layout_width  [um [$die dx]]
set layout_height [um [$die dy]]
verdict die [expr {abs($layout_width - $::die_width) < 0.01 && abs($layout_height - $::die_height) < 0.01}] \
  [format "%.3f x %.3f um (from the partition outline %.3f x %.3f um)" \
    $layout_width $layout_height $::die_width $::die_height]

# Partition placement and orientation
# u_part0..3 west to east in the north row, mirrored about the x axis;
# u_part4..7 in the south row as drawn; columns and rows abut the spine.
set wrong {}
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "che_part"} {
    continue
  }
  incr found
  set name [$inst getName]
  if {![regexp {^u_part(\d)$} $name -> index]} {
    lappend wrong "$name unexpected"
    continue
  }
  set column [expr {$index % $columns}]
  if {$index < $columns} {
    set want_orient MX
    set want_y $::spine_top
  } else {
    set want_orient R0
    set want_y $::edge_margin
  }
  set box [$inst getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {[$inst getOrient] ne $want_orient || abs($x - $::column_left($column)) > 0.01
      || abs($y - $want_y) > 0.01 || ![$inst isPlaced]} {
    lappend wrong [format "%s %s at (%.3f, %.3f) %s" $name [$inst getOrient] $x $y [$inst getPlacementStatus]]
  }
}
verdict partitions [expr {$found == 2 * $columns && [llength $wrong] == 0}] \
  "$found partitions in two rows of $columns; wrong: [join $wrong {, }]"

# Pin sides
# RE stream and requests north, estimates south, AXI4-Lite, test, clocks
# and reset west within the spine; nothing on the east edge.
proc pin_side {name} {
  foreach {pattern side} {re_* north est_* south axi_* west scan_* west test_mode west
                          clk west aclk west rst_n west} {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return none
}
set misplaced {}
set counts [dict create north 0 south 0 west 0]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [pin_side $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        north {
          set ok [expr {[$box yMax] == [$die yMax] && $layer eq $edge_layer}]
        }
        south {
          set ok [expr {[$box yMin] == [$die yMin] && $layer eq $edge_layer}]
        }
        west {
          set ok [expr {[$box xMin] == [$die xMin] && $layer in $west_layers
                        && [um [$box yMin]] >= $::spine_bottom && [um [$box yMax]] <= $::spine_top}]
        }
        default {
          set ok 0
        }
      }
      if {!$ok} {
        lappend misplaced [format "%s (%s) on %s at (%.2f, %.2f)" $name $side $layer \
          [um [$box xMin]] [um [$box yMin]]]
      } else {
        dict incr counts $side
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west]; off: [lrange $misplaced 0 4]"

# Data pins over their own column
# re_data bits 128p..128p+127 feed u_part<p> and est_data bits 64p..64p+63
# leave it, so each pin lies over the column of its partition.
set astray {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^re_data\[(\d+)\]$} $name -> bit]} {
    set column [expr {($bit / 128) % $columns}]
  } elseif {[regexp {^est_data\[(\d+)\]$} $name -> bit]} {
    set column [expr {($bit / 64) % $columns}]
  } else {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [$box xMin]]
      if {$x < $::column_left($column) || $x > $::column_right($column)} {
        lappend astray [format "%s at x %.2f" $name $x]
      }
    }
  }
}
verdict data_pin_columns [expr {[llength $astray] == 0}] \
  "re_data and est_data over their partition's column; astray: [lrange $astray 0 4]"

# Routing layers
# The top routes signals up to M7 over the partitions, which route on M1
# to M6; M8 and M9 carry power only.
set too_high {}
foreach name {MAX_ROUTING_LAYER IO_PLACER_V} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $top_layer} {
    lappend too_high "$name [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}]"
  }
}
foreach layer [dict get $settings IO_PLACER_H] {
  if {$layer ni $west_layers} {
    lappend too_high "IO_PLACER_H $layer"
  }
}
set top_level [layer_level $top_layer]
set power_level [layer_level [lindex $power_layers end]]
foreach net [$block getNets] {
  set power [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $power_level || (!$power && $level > $top_level)} {
        lappend too_high "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !$power} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high "[$net getName] [[$shape getTechLayer] getName]"
      }
    }
  }
}
set master [[ord::get_db] findMaster che_part]
set part_level [layer_level $part_layer]
foreach obs [$master getObstructions] {
  set layer [$obs getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $part_level} {
    lappend too_high "che_part obstruction on [$layer getName]"
  }
}
verdict routing_layers [expr {[llength $too_high] == 0}] \
  "signals up to $top_layer, partitions up to $part_layer, power up to [lindex $power_layers end]; above: [lrange [lsort -unique $too_high] 0 4]"

# Keep-outs
# Placement blockages cover both partition rows, the halo setting keeps the
# spine's rows off the partition edges, and every standard cell stands in
# the spine clear of the partitions.
set rows_covered {north 0 south 0}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set full_width [expr {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
  if {$full_width && [um [$box yMin]] <= 0.0 && [um [$box yMax]] >= $::spine_bottom - 0.001} {
    dict set rows_covered south 1
  }
  if {$full_width && [um [$box yMin]] <= $::spine_top + 0.001 && [$box yMax] >= [$die yMax]} {
    dict set rows_covered north 1
  }
}
verdict partition_blockages [expr {[dict get $rows_covered north] && [dict get $rows_covered south]}] \
  "placement blockage over the north row [dict get $rows_covered north], south row [dict get $rows_covered south]"

set halo [dict get $settings MACRO_PLACE_HALO]
verdict halo_setting [expr {[lindex $halo 0] >= $least_halo && [lindex $halo 1] >= $least_halo}] \
  "MACRO_PLACE_HALO $halo um (at least $least_halo)"

set outside 0
set example ""
set spine_low  [expr {round($::spine_bottom * $dbu)}]
set spine_high [expr {round($::spine_top * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    incr outside
    if {$example eq ""} {
      set example [format "%s at (%.2f, %.2f)" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
    }
  }
}
verdict cells_in_spine [expr {$outside == 0}] \
  [format "%d standard cells outside the spine (y %.2f to %.2f um) %s" $outside $::spine_bottom $::spine_top $example]

# Nets along the spine
# Count the nets that cross vertical cuts of the spine every 10 um and
# hold the largest count to the share of the horizontal tracks that
# geometry.tcl sized the spine for.
set crossing_share 0.55
set tracks_per_um  46.2
set cut_step       10.0
set cuts {}
for {set x $cut_step} {$x < $::die_width} {set x [expr {$x + $cut_step}]} {
  lappend cuts $x
  set crossing($x) 0
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -real $xs]
  set low [lindex $xs 0]
  set high [lindex $xs end]
  foreach x $cuts {
    if {$low < $x && $x < $high} {
      incr crossing($x)
    }
  }
}
set worst_cut [lindex $cuts 0]
foreach x $cuts {
  if {$crossing($x) > $crossing($worst_cut)} {
    set worst_cut $x
  }
}
set spine_tracks [expr {$tracks_per_um * $::spine_height}]
set crossing_limit [expr {int($crossing_share * $spine_tracks)}]
verdict spine_crossings [expr {$crossing($worst_cut) <= $crossing_limit}] \
  [format "%d nets cross x = %.0f um, %.0f%% of %.0f horizontal tracks (at most %d)" \
    $crossing($worst_cut) $worst_cut [expr {100.0 * $crossing($worst_cut) / $spine_tracks}] \
    $spine_tracks $crossing_limit]

if {$failures > 0} {
  puts "check_top_floorplan: $failures targets missed"
  exit 1
}
puts "check_top_floorplan: all targets met"
