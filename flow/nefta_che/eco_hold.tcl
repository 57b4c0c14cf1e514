# ---------------------------------------------------------------------------
# eco_hold.tcl
# RE input hold by threshold steps and hold buffers, on the ECO's routed layout
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the ECO variant after eco.tcl, from the
# repository root. It reads that stage's 5_route.odb, extracts its wires
# afresh (eco.tcl moves the first buffers of detoured RE lines, so their
# wires change), steps RE input buffers up the threshold ladder for hold
# at the slow corner, makes those still short at the fast corner hold
# buffers, and writes 5_route.odb again. A threshold twin has the same
# geometry, so its wires stay; a hold buffer's nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

set routed $::env(RESULTS_DIR)/5_route.odb
read_db $routed
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires, the same for each corner, as eco.tcl reads them
extract_parasitics -ext_model_file $::env(NEFTA_RCX_RULES) -exact
set spef $::env(RESULTS_DIR)/5_route_eco_hold.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Flow constraints with the built tree
set ::clock_tree_built 1
source $::env(NEFTA_FLOW_SDC)
set_propagated_clock [all_clocks]

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
set block [ord::get_db_block]

proc eco_report {label} {
  puts "eco: $label"
  foreach corner $::env(CORNERS) {
    puts "eco: $corner setup [format %.1f [worst_slack -max -corner $corner]] ps"
    puts "eco: $corner hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
}

eco_report "routed ECO layout, extracted wires"

# Hold on the RE input lines at the slow corner
# The input budget is set at the mean clock arrival of the registers. Flat,
# that mean takes in the partitions' registers and fell 11.4 ps earlier
# than over the top's own, so an RE input path with 0.6 ps of hold here
# read -10.8 ps flat (flat timing of the flow of commit 00cdb29). Each
# port's first buffer goes up the threshold ladder until the path keeps
# this hold at the slow corner, in ps; a twin has the same geometry, so
# no wire changes. This stage's figures use the flow's constraints and
# read these paths better than the routed check with the functional ones
# (16.2 against 6.9 ps with a target of 15; with 25, the routed check read
# 6.0 ps and flat timing -3.6 ps).
set port_hold_target 35
# Setup slack that each step up leaves on the path at the slow corner, in ps
set port_setup_keep 15
set port_ladder {SL L R}

proc corner_slack {pin check corner} {
  set paths [find_timing_paths -through $pin -path_delay $check -corner $corner]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set port_steps 0
set port_short 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match re_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set output [get_pins -quiet $name/Y]
    if {[llength $output] != 1} {
      continue
    }
    while {[corner_slack $output min $slow] < $port_hold_target} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} {
        break
      }
      set step [lsearch -exact $port_ladder $vt]
      if {$step == [llength $port_ladder] - 1} {
        incr port_short
        break
      }
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name $base[lindex $port_ladder [expr {$step + 1}]]
      if {[corner_slack $output max $slow] < $port_setup_keep} {
        replace_cell $name $master
        $inst setDoNotTouch $touch
        incr port_short
        break
      }
      $inst setDoNotTouch $touch
      incr port_steps
    }
  }
}
puts "eco: $port_steps threshold steps on RE input buffers, $port_short lines short of $port_hold_target ps of hold"
eco_report "after the RE input hold"

# Hold at the fast corner on the RE input lines
# The threshold steps above judge the slow corner. eco.tcl's swap to hold
# buffers judges the fast corner on the wires from before its own routing,
# and its detour mover puts some first buffers beside their registers: on
# the layout of the flow of commit f88a5e5, re_data[185] and re_data[139]
# kept -8.2 and -2.0 ps of hold at FF in the routed check, their buffers
# already RVT. Such a buffer becomes a hold buffer of growing delay while
# the line keeps its setup at the slow corner; the changed cells are
# placed and their nets routed again. Target in ps at the fast corner.
set fast_hold_target 10
set fast_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# RE input buffers short of the target
set short_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match re_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [get_pins -quiet [$inst getName]/Y]
    if {[llength $output] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[corner_slack $output min $fast] < $fast_hold_target} {
      lappend short_buffers $inst
    }
  }
}
puts "eco: [llength $short_buffers] RE input buffers short of $fast_hold_target ps of hold at $fast"

if {[llength $short_buffers] > 0} {
  # Fillers out and incremental global routing opened before the edits,
  # so that the router sees every changed net
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental

  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }

  # Hold buffers of growing delay, each kept only with the setup target
  set swapped {}
  foreach inst $short_buffers {
    set name [$inst getName]
    set output [get_pins $name/Y]
    set master [[$inst getMaster] getName]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set kept $master
    foreach cell $fast_hold_cells {
      replace_cell $name $cell
      if {[corner_slack $output max $slow] < $port_setup_keep} {
        break
      }
      set kept $cell
      if {[corner_slack $output min $fast] >= $fast_hold_target} {
        break
      }
    }
    replace_cell $name $kept
    $inst setDoNotTouch $touch
    if {$kept ne $master} {
      lappend swapped $inst
      puts [format "eco: %s %s to %s, hold %.1f ps at %s, setup %.1f ps at %s" $name $master $kept \
        [corner_slack $output min $fast] $fast [corner_slack $output max $slow] $slow]
    } else {
      puts "eco: $name kept as $master, no hold buffer keeps the setup target"
    }
  }
  puts "eco: [llength $swapped] RE input buffers made hold buffers"

  # Legal placement of the swapped cells, the others locked
  set swapped_names [dict create]
  foreach inst $swapped {
    dict set swapped_names [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $swapped_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose

  # Wires of the swapped cells' nets, routed again
  set touched [dict create]
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_hold_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  if {![design_is_routed]} {
    error "eco: unrouted nets after detailed routing"
  }
  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations routing violations"
  if {$violations > 0} {
    error "eco: detailed routing left $violations violations"
  }

  # Fill and supply connections
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Figures on the wires of this stage
  extract_parasitics -ext_model_file $::env(NEFTA_RCX_RULES) -exact
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_report "after the fast-corner hold buffers, extracted wires"
}

orfs_write_db $routed
