# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Partition layout against floorplan and scan targets
# ---------------------------------------------------------------------------
# openroad -exit flow/check_floorplan.tcl, with PART_DEF the placed or routed DEF and
# PART_CONFIG the flow settings (default flow/che_part/config.mk).
# Exits 1 when any target is missed.

# Targets
set target_utilisation 63.0
set utilisation_tolerance 1.5
set least_halo 1.0
set widest_plain_channel 12.0
set pin_layer M5
set top_layer M6
set chain_count 8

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
read_def $::env(PART_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Flow settings
set config_file flow/che_part/config.mk
if {[info exists ::env(PART_CONFIG)]} {
  set config_file $::env(PART_CONFIG)
}
set settings {}
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Layer order
proc layer_level {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}
set top_level [layer_level $top_layer]

# Instances by kind
# Fill and decap cells (CORE_SPACER) of a routed layout count in neither.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Utilisation: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set box [$inst getBBox]
  set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilisation [expr {100.0 * $used / $core_area}]
verdict utilisation [expr {abs($utilisation - $target_utilisation) <= $utilisation_tolerance}] \
  [format "%.2f%% of %.1f um2 (target %.1f +/- %.1f)" $utilisation $core_area $target_utilisation $utilisation_tolerance]

# SRAM keep-outs
set halo_x [lindex [dict get $settings MACRO_ROWS_HALO_X] 0]
set halo_y [lindex [dict get $settings MACRO_ROWS_HALO_Y] 0]
verdict halo_setting [expr {$halo_x >= $least_halo && $halo_y >= $least_halo}] \
  "MACRO_ROWS_HALO $halo_x x $halo_y um (at least $least_halo)"
set intruders 0
set keep_x [expr {round(($least_halo - 0.001) * $dbu)}]
set keep_y [expr {round(($least_halo - 0.001) * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $keep_x}]
  set y1 [expr {[$box yMin] - $keep_y}]
  set x2 [expr {[$box xMax] + $keep_x}]
  set y2 [expr {[$box yMax] + $keep_y}]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within $least_halo um of an SRAM"

# Macro orientation
# Upright only: a pair's west SRAM mirrored (MY) and its east one as drawn
# (R0), so both face their pins into the unit's channel.
proc find_macro {pattern} {
  global macros
  set found {}
  foreach macro $macros {
    if {[string match $pattern [$macro getName]]} {
      lappend found $macro
    }
  }
  return $found
}
proc lane_of {macro} {
  regexp {lane\\?\[(\d+)\\?\]} [$macro getName] -> lane
  return $lane
}
set pairs {}
foreach {west east} {d0 d1 d2 d3 c0 c1} {
  lappend pairs [list [find_macro *u_sram_${west}*] [find_macro *u_sram_${east}*]]
}
foreach ta [find_macro *u_sram_ta*] {
  set tb {}
  foreach candidate [find_macro *u_sram_tb*] {
    if {[lane_of $candidate] == [lane_of $ta]} {
      lappend tb $candidate
    }
  }
  lappend pairs [list $ta $tb]
}
set wrong {}
foreach pair $pairs {
  lassign $pair west east
  if {[llength $west] != 1 || [llength $east] != 1} {
    lappend wrong "a pair not found once"
    continue
  }
  set west_ok [expr {[$west getOrient] eq "MY"}]
  set east_ok [expr {[$east getOrient] eq "R0"}]
  set facing [expr {[[$west getBBox] xMax] < [[$east getBBox] xMin]}]
  if {!($west_ok && $east_ok && $facing)} {
    lappend wrong "[$west getName] [$west getOrient] | [$east getName] [$east getOrient]"
  }
}
foreach single [find_macro *u_sram_c2*] {
  if {[$single getOrient] ne "MY"} {
    lappend wrong "[$single getName] [$single getOrient]"
  }
}
verdict macro_orientation [expr {[llength $wrong] == 0 && [llength $macros] > 0}] \
  "[llength $macros] SRAMs, [llength $pairs] pairs facing; wrong: [join $wrong {, }]"

# Plain channels
# Between an R0 SRAM and an MY one to its east both sides are backs.
set widest 0.0
set plain 0
foreach macro $macros {
  set box [$macro getBBox]
  set nearest ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin] || [$other_box xMin] <= [$box xMax]} {
      continue
    }
    if {$nearest eq "" || [$other_box xMin] < [[$nearest getBBox] xMin]} {
      set nearest $other
    }
  }
  if {$nearest ne "" && [$macro getOrient] eq "R0" && [$nearest getOrient] eq "MY"} {
    set gap [um [expr {[[$nearest getBBox] xMin] - [$box xMax]}]]
    set widest [expr {max($widest, $gap)}]
    incr plain
  }
}
verdict plain_channels [expr {$plain > 0 && $widest <= $widest_plain_channel}] \
  [format "%d channels, widest %.2f um (at most %.1f)" $plain $widest $widest_plain_channel]

# Pin sides
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] != [$die yMax] || $layer ne $pin_layer} {
        lappend misplaced "[$bterm getName] on $layer at y [um [$box yMax]]"
      }
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength [$block getBTerms]] ports on the north edge, $pin_layer; off: [lrange $misplaced 0 4]"

# Routing layers
set too_high {}
foreach name {MAX_ROUTING_LAYER IO_PLACER_V IO_PLACER_H} {
  if {[layer_level [dict get $settings $name]] > $top_level} {
    lappend too_high "$name [dict get $settings $name]"
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend too_high "[$net getName] [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend too_high "[$net getName] [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers [expr {[llength $too_high] == 0}] \
  "settings and wires up to $top_layer; above: [lrange [lsort -unique $too_high] 0 4]"

# Scan chains
# Each chain runs from scan_in[i] through SI and QN pins to scan_out[i].
# Repair may have put buffers and inverters on the way: every cell with one
# input and one output is followed.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}
proc chain_step {net} {
  set scan_inputs {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lappend ports {*}[lmap bterm [$current getBTerms] {$bterm getName}]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  list $scan_inputs $ports
}
set on_chain {}
set broken {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] open"
    continue
  }
  set net [$port getNet]
  set length 0
  while {1} {
    lassign [chain_step $net] next ports
    if {[llength $next] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        lappend broken "chain $chain ends at [$net getName]"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend broken "chain $chain forks at [$net getName]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend broken "chain $chain loops at [$flop getName]"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain stops at [$flop getName]"
      break
    }
  }
  lappend lengths $length
}
set off_chain 0
foreach cell $cells {
  if {[[$cell getMaster] isSequential] && ![string match ICG* [[$cell getMaster] getName]]} {
    if {![dict exists $on_chain [$cell getName]]} {
      incr off_chain
    }
  }
}
verdict scan_chains [expr {[llength $broken] == 0 && $off_chain == 0 && [llength $lengths] == $chain_count}] \
  "lengths $lengths, $off_chain flops on no chain; [lrange $broken 0 3]"

if {$failures > 0} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
