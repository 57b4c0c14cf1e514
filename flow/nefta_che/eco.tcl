# ---------------------------------------------------------------------------
# eco.tcl
# Hold padding off the top's failing port paths
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make run) of its own variant, from the
# repository root. ECO_INPUT is the results folder of the routed and
# finished top; the repaired layout goes to this variant's 5_route.odb,
# and the flow's finish stages take it from there.
#
# The repairs before detailed routing pad the RE inputs and the estimate
# outputs for hold against the tree and the reference register of their
# stage. On the routed top these paths kept 50 to 140 ps of hold at FF at
# sign-off while they missed setup at SS by up to 40 ps. Here each hold
# cell on a path that misses setup comes out, or goes back to a plain
# buffer where it is a port's own, as long as the path keeps its hold.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

set input $::env(ECO_INPUT)
set reports $::env(REPORTS_DIR)

# Setup slack below which a path gives up its hold cells, in ps
set setup_target 15

# Hold slack that every path keeps at the fast corner, in ps
# As the flow's own repair margin; sign-off's extraction reads the port
# lines 24 to 34 ps slower at FF than the flow's.
set hold_keep 20

# Faster cells that a hold cell may become, fastest first
# A port's own buffer stays, as port_buffers.tcl keeps it; other hold
# cells come out where the path's hold allows, else take the fastest of
# these that keeps it.
set faster_cells {BUFx12f_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routed layout and its parasitics at each corner
read_db $input/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input/6_final.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Flow constraints with the built tree
set ::clock_tree_built 1
source $::env(NEFTA_FLOW_SDC)
set_propagated_clock [all_clocks]

set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc eco_report {label} {
  puts "eco: $label"
  foreach corner $::env(CORNERS) {
    puts "eco: $corner setup [format %.1f [worst_slack -max -corner $corner]] ps"
    puts "eco: $corner hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
  report_tns
}

eco_report "routed layout"

# Fillers out, incremental global routing opened
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set block [ord::get_db_block]

# Masters and placement before the repair
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Hold cell test
# Delay cells, and buffers that the hold repair inserted
proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  if {[string match HB* $master]} {
    return 1
  }
  return [expr {[string match hold* [$inst getName]] && [string match BUF* $master]}]
}

# Port buffer test: a cell on a net that port_buffers.tcl kept
proc is_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      return 1
    }
  }
  return 0
}

# Delay of a cell on the worst hold path through its output, in ps
proc hold_path_delay {out_pin corner} {
  set paths [find_timing_paths -through $out_pin -path_delay min -corner $corner]
  if {[llength $paths] == 0} {
    return ""
  }
  set before ""
  set after ""
  set inst_name [get_full_name [get_cells -of_objects $out_pin]]
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_full_name [get_cells -of_objects $pin]] ne $inst_name} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set before [get_property $point arrival]
    } else {
      set after [get_property $point arrival]
    }
  }
  if {$before eq "" || $after eq ""} {
    return ""
  }
  return [expr {$after - $before}]
}

# Hold cells on paths that miss setup at the slow corner
set candidates [dict create]
set paths [find_timing_paths -path_delay max -corner $slow -slack_max $setup_target \
  -group_path_count 5000 -endpoint_path_count 1]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[is_hold_cell $inst]} {
      dict set candidates [$inst getName] [get_full_name $pin]
    }
  }
}
puts "eco: [llength $paths] paths within $setup_target ps of setup, [dict size $candidates] hold cells on them"

# Removal or a faster cell, one cell at a time against the current timing
set joined_nets {}
set removed 0
set swapped 0
set kept 0
foreach name [dict keys $candidates] {
  set out_pin [get_pins [dict get $candidates $name]]
  set inst [$block findInst $name]
  set port_buffer [is_port_buffer $inst]
  set hold_slack [get_property $out_pin slack_min]
  set delay [hold_path_delay $out_pin $fast]
  if {$delay eq ""} {
    incr kept
    continue
  }

  # Out, where the path keeps its hold without the cell
  if {!$port_buffer && $hold_slack - $delay >= $hold_keep} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend joined_nets [$net getName]
      }
    }
    remove_buffers [list $name]
    incr removed
    continue
  }

  # Else the fastest cell ahead of its own that keeps the hold
  set original [dict get $masters $name]
  set position [lsearch -exact $faster_cells $original]
  if {$position <= 0} {
    incr kept
    continue
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set chosen $original
  foreach cell [lrange $faster_cells 0 [expr {$position - 1}]] {
    replace_cell $name $cell
    if {[get_property $out_pin slack_min] >= $hold_keep} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq $original} {
    replace_cell $name $original
    incr kept
  } else {
    incr swapped
  }
  $inst setDoNotTouch $touch
}
puts "eco: $removed hold cells removed, $swapped made faster, $kept kept"
eco_report "after the hold cells"

# Setup repair by sizing, and hold where that broke it
repair_timing -setup -setup_margin $setup_target -sequence "size,vt_swap" -verbose
if {[worst_slack -min -corner $fast] < 0} {
  repair_timing -hold -hold_margin 0 -hold_missed_only -verbose
}
eco_report "after sizing"

# Weak buffers on long nets
# test_mode reaches the partitions under case analysis, and the flow's
# repair left its buffers small: one BUFx2 drove 39 fF to two partitions
# and read 0.39 ns of slew at sign-off against 0.32 ns. A buffer whose
# loads see more than the target here takes a stronger cell of its Vt.
# Under case analysis a constant net reads no slew at its driver, so the
# case on test_mode is lifted for this step.
set slew_target 270
unset_case_analysis [get_ports test_mode]
set strong_cell BUFx6f_ASAP7_75t
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx[234]_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_target} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [$inst getName] ${strong_cell}_$vt
    $inst setDoNotTouch $touch
    incr upsized
  }
}
set_case_analysis 0 [get_ports test_mode]
puts "eco: $upsized buffers over $slew_target ps of slew made stronger"
eco_report "after the slew repair"

# Detoured RE input lines
# Where an RE line found no free M7 track above its first buffer, the
# router took one further along and came back through the spine: re_data[552]
# ran 288 um, 79 um more than the straight run, and read 0.331 ns of slew
# at the buffer at sign-off against 0.32 ns (0.302 ns here). Such a buffer
# moves under the point where the line's longest M7 run meets the spine, so
# that the spine leg moves behind the buffer. Settings: the slew above
# which a line is looked at (this stage reads about 10% below sign-off),
# in ps, and the least offset of the run from the buffer worth a move, in um.
source $::env(NEFTA_FLOW_DIR)/geometry.tcl
set line_slew_target 270
set line_offset_min  10.0

# Longest M7 shape of a net's wire, as {x y_low y_high} in um
proc longest_m7_run {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set best ""
  set best_length 0
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
      continue
    }
    set length [expr {[$shape yMax] - [$shape yMin]}]
    if {$length > $best_length} {
      set best_length $length
      set best [list \
        [ord::dbu_to_microns [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
        [ord::dbu_to_microns [$shape yMin]] [ord::dbu_to_microns [$shape yMax]]]
    }
  }
  return $best
}

set moved_names [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match re_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] <= $line_slew_target} {
      continue
    }
    set run [longest_m7_run $net]
    if {$run eq ""} {
      continue
    }
    lassign $run run_x run_low run_high
    lassign [$inst getLocation] inst_x inst_y
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set inst_centre [expr {[ord::dbu_to_microns $inst_x] + $width / 2.0}]
    set in_spine [expr {$run_low >= $::spine_bottom && $run_low <= $::spine_top}]
    if {!$in_spine || abs($run_x - $inst_centre) < $line_offset_min} {
      continue
    }
    # Just below the run's end, in the spine; the legaliser finds the site.
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setLocation [ord::microns_to_dbu [expr {$run_x - $width / 2.0}]] \
      [ord::microns_to_dbu [expr {$run_low - $height}]]
    $inst setDoNotTouch $touch
    dict set moved_names $name 1
    puts [format "eco: %s of %s moved %.1f um to the line's M7 run at x %.2f um" \
      $name [$bterm getName] [expr {$run_x - $inst_centre}] $run_x]
  }
}
puts "eco: [dict size $moved_names] first buffers of detoured RE lines moved"

# Hold on the RE input lines: eco_hold.tcl, on this stage's routed and
# extracted result, since the moved buffers change their lines' wires.

# Slack of the worst path through or to a pin at one corner, in ps
proc eco_pin_slack {pin check corner} {
  set paths [find_timing_paths -through $pin -path_delay $check -corner $corner]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Slack of the worst path to an output port at one corner, in ps
proc eco_port_slack {port corner} {
  set paths [find_timing_paths -to $port -path_delay max -corner $corner]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Output port drivers on paths that miss setup
# With the 245.8 um partition the estimate pins lie further from the
# spine registers of column 1: an INVx1 drove est_data[88] with 256 ps of
# slew and read -5.2 ps at SS in the routed check. A cell that drives an
# output port on a path below the setup target steps up its kind's sizes,
# at its threshold, while the step gains.
set port_driver_sizes {
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6}
  BUF {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f}
}
set port_steps 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set port [get_ports [$bterm getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set output [get_pins $name/[[$iterm getMTerm] getName]]
    while {[eco_port_slack $port $slow] < $setup_target} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(INV|BUF)(x[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
        break
      }
      set sizes [dict get $port_driver_sizes $kind]
      set step [lsearch -exact $sizes $kind$size]
      if {$step < 0 || $step == [llength $sizes] - 1} {
        break
      }
      set before [eco_port_slack $port $slow]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name [lindex $sizes [expr {$step + 1}]]_ASAP7_75t_$vt
      if {[eco_port_slack $port $slow] <= $before} {
        replace_cell $name $master
        $inst setDoNotTouch $touch
        break
      }
      $inst setDoNotTouch $touch
      incr port_steps
    }
  }
}
puts "eco: $port_steps size steps on output port drivers"

# Hold at the fast corner on the RE input lines
# eco_hold.tcl steps the RE input buffers up the threshold ladder for hold
# at the slow corner; a line whose buffer is already at the top of the
# ladder kept -6.6 ps at FF in the routed check (re_data[185], whose buffer
# stands beside its register). Such a buffer becomes a hold buffer of
# growing delay while the line keeps its setup at the slow corner.
set re_hold_target 10
set re_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set re_hold_swaps 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match re_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set output [get_pins -quiet $name/Y]
    if {[llength $output] != 1 || [eco_pin_slack $output min $fast] >= $re_hold_target} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set kept $master
    foreach cell $re_hold_cells {
      replace_cell $name $cell
      if {[eco_pin_slack $output max $slow] < $setup_target} {
        break
      }
      set kept $cell
      if {[eco_pin_slack $output min $fast] >= $re_hold_target} {
        break
      }
    }
    replace_cell $name $kept
    $inst setDoNotTouch $touch
    if {$kept ne $master} {
      incr re_hold_swaps
    }
  }
}
puts "eco: $re_hold_swaps RE input buffers made hold buffers"
eco_report "after the port drivers and RE input hold"


# Changed, moved and new cells
# A threshold swap keeps the cell's geometry: its wires stay, so it is
# not counted here.
proc eco_base_cell {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}
set changed {}
set changed_names [dict create]
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $moved_names $name]} {
    lappend changed $inst
    dict set changed_names $name 1
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq $master_name} {
    continue
  }
  if {[dict exists $masters $name] && [eco_base_cell [dict get $masters $name]] eq [eco_base_cell $master_name]} {
    incr vt_swaps
    continue
  }
  lappend changed $inst
  dict set changed_names $name 1
}
puts "eco: [llength $changed] cells changed or new, $vt_swaps threshold swaps in place"

# Legal placement, unchanged cells locked
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Wires of the nets on changed cells and of the joined nets
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach name $joined_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Incremental global routing, then detailed routing
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt \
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

# Figures on the extracted layout
extract_parasitics -ext_model_file $::env(NEFTA_RCX_RULES) -exact
eco_report "after routing, extracted wires"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
