# ---------------------------------------------------------------------------
# eco_hold.tcl
# RE input hold by threshold steps, on the ECO's routed layout
# ---------------------------------------------------------------------------
# Runs in the flow's environment of the ECO variant after eco.tcl, from the
# repository root. It reads that stage's 5_route.odb, extracts its wires
# afresh (eco.tcl moves the first buffers of detoured RE lines, so their
# wires change), steps RE input buffers up the threshold ladder and writes
# 5_route.odb again. A threshold twin has the same geometry, so no wire
# changes and nothing is routed here.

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

orfs_write_db $routed
