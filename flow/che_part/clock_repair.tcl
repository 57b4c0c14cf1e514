# ---------------------------------------------------------------------------
# clock_repair.tcl
# SRAM clocks on the register tree, then timing repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# Cell kinds by master, from the libraries
proc che_lib_cell {master_name} {
  lindex [get_lib_cells -quiet */$master_name] 0
}

proc che_is_repeater {master_name} {
  set cell [che_lib_cell $master_name]
  if {$cell eq ""} {
    return 0
  }
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc che_clock_pin_names {master_name} {
  set cell [che_lib_cell $master_name]
  if {$cell eq ""} {
    return {}
  }
  set names {}
  foreach lib_pin [get_lib_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
    lappend names [get_name $lib_pin]
  }
  return $names
}

# Leaf nets of a tree: nets below a root net, through buffers and
# inverters, that reach register clock pins
proc che_tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[che_is_repeater $master_name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] in [che_clock_pin_names $master_name]} {
        set reaches_register 1
      }
    }
    if {$reaches_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc che_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc che_distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] - xa ya
  lassign [$iterm_b getAvgXY] - xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

# SRAM clock pins onto the register tree
# Each SRAM clock pin gets a copy of the nearest leaf cell of the tree
# under the net that clocked it before, driven from that leaf's input.
# It is then clocked at the leaf level, like the registers it exchanges
# data with, and the leaf keeps its own load.
set count 0
foreach entry $::che_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set sram_pin [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  set nearest ""
  foreach leaf [che_tree_leaves $root] {
    set driver [che_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    if {$nearest eq "" || [che_distance $driver $sram_pin] < [che_distance $nearest $sram_pin]} {
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "clock_repair: no register tree under $net_name for $inst_name/$pin_name"
  }
  set leaf_cell [$nearest getInst]
  set leaf_master [$leaf_cell getMaster]
  if {![che_is_repeater [$leaf_master getName]]} {
    $sram_pin connect [$nearest getNet]
    puts "clock_repair: $inst_name/$pin_name on [[$nearest getNet] getName]"
    continue
  }
  set leaf_input ""
  foreach iterm [$leaf_cell getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input $iterm
    }
  }
  set copy [odb::dbInst_create $block $leaf_master sram_clock_buffer_$count]
  set copy_net [odb::dbNet_create $block sram_clock_net_$count]
  $copy_net setSigType CLOCK
  lassign [$leaf_cell getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach iterm [$copy getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [$leaf_input getNet]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  $sram_pin connect $copy_net
  puts "clock_repair: $inst_name/$pin_name on sram_clock_buffer_$count, a copy of [$leaf_cell getName] ([$leaf_master getName])"
  incr count
}
global_connect

# Constraints again, now with the tree
# Port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(CHE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair
# Both corners are loaded: setup binds at the slow one, hold at the fast one.
repair_timing_helper -setup

# Hold repair
repair_timing_helper -hold

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures after repair
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
