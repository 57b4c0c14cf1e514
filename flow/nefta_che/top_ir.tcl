# ---------------------------------------------------------------------------
# top_ir.tcl
# Static drop of the final top grid, each partition drawn over its pins
# ---------------------------------------------------------------------------
# The project's own drop check of the routed top, run in laypnr. Sign-off's
# drop analysis draws each partition's current at the midpoints of its M6
# pin shapes, so that most of it enters along one line through the
# partition's centre. laypnr's solver spreads a block's current evenly over
# the nodes of its supply pins, which is how the partition's own grid draws
# it. Read from the repository root with TOP_ODB, TOP_SPEF, PART_VIEWS_DIR
# and TOP_IR_DIR.

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(TOP_IR_DIR)
file mkdir $out_dir

# Settings
# Supply of the slow corner, and the top's share of the block's drop
# budget: 2.0% from the bumps to the partition pins.
set supply     0.63
set budget_pct 2.0
# Each partition at the full-load power of its whole sign-off run (W).
set part_power 0.0966
# The top's own cells at their full-load power from the power-ratio run
# (W), shared in proportion to each cell's power at the default activity.
set top_power  0.0171
# A bad-input run scales the loads (TOP_IR_LOAD_SCALE), so that the check
# is seen to fail.
set load_scale 1.0
if {[info exists ::env(TOP_IR_LOAD_SCALE)]} {
  set load_scale $::env(TOP_IR_LOAD_SCALE)
}

proc fail {message} {
  puts "TOP IR FAIL: $message"
  exit 1
}

foreach name {TOP_ODB TOP_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read $::env($name)"
  }
}

# Libraries of the slow corner, every Vt, the SRAM and the partition view
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PART_VIEWS_DIR)/che_part_SS.lib

# Layout, clocks and parasitics
read_db $::env(TOP_ODB)
read_sdc constraints/nefta_che_func.sdc
read_spef $::env(TOP_SPEF)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(NEFTA_FLOW_DIR)/layer_rc.tcl

# Bump landings: each bump's 16 um pad on the M9 straps of its net
source $::env(NEFTA_FLOW_DIR)/bumps.tcl
lassign [bump_feed_points] points landings
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set channel [open $out_dir/[string tolower $net].vsrc w]
  foreach landing [dict get $landings $net] {
    lassign $landing x y
    puts $channel [format "%.3f,%.3f,%.1f,%.2f" $x $y $::bump_landing $voltage]
  }
  close $channel
}

# Loads
set scene [sta::cmd_scene]
set parts 0
set top_cells {}
set top_estimate 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "che_part"} {
    set_pdnsim_inst_power -inst $name -power [expr {$part_power * $load_scale}]
    incr parts
    continue
  }
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL"} {
    continue
  }
  set estimate [lindex [sta::instance_power $sta_inst $scene] 3]
  if {$estimate > 0.0} {
    lappend top_cells $name $estimate
    set top_estimate [expr {$top_estimate + $estimate}]
  }
}
if {$parts != 8} {
  fail "found $parts partitions, not 8"
}
if {$top_estimate <= 0.0} {
  fail "no top cell has power"
}
set share [expr {$top_power * $load_scale / $top_estimate}]
foreach {name estimate} $top_cells {
  set_pdnsim_inst_power -inst $name -power [expr {$estimate * $share}]
}
puts [format "Loads: 8 partitions at %.1f mW, %d top cells at %.1f mW (%.1f mW at the default activity)" \
  [expr {$part_power * $load_scale * 1e3}] [expr {[llength $top_cells] / 2}] \
  [expr {$top_power * $load_scale * 1e3}] [expr {$top_estimate * 1e3}]]

# Analysis per rail
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $out_dir/[string tolower $net].vsrc \
    -voltage_file $out_dir/[string tolower $net]_voltage.csv
}

# Worst drop at the partition pins and anywhere
set channel [open $out_dir/summary.txt w]
set over 0
foreach net {VDD VSS} {
  set input [open $out_dir/[string tolower $net]_voltage.csv r]
  gets $input header
  set worst_part 0.0
  set worst_all 0.0
  set where ""
  set rows 0
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      fail "unparsed line in [string tolower $net]_voltage.csv: $line"
    }
    incr rows
    set instance [lindex $fields 0]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst_all} {
      set worst_all $drop
      set where $instance
    }
    if {[string match u_part* $instance]} {
      set worst_part [expr {max($worst_part, $drop)}]
    }
  }
  close $input
  if {$rows == 0} {
    fail "[string tolower $net]_voltage.csv lists no terminal"
  }
  set pct [expr {100.0 * $worst_all / $supply}]
  set verdict [expr {$pct <= $budget_pct ? "within" : "over"}]
  if {$pct > $budget_pct} {
    set over 1
  }
  set line [format "%s worst drop at partition pins %.2f mV (%.2f%%), anywhere %.2f mV (%.2f%%) at %s, budget %.1f%%: %s" \
    $net [expr {$worst_part * 1e3}] [expr {100.0 * $worst_part / $supply}] \
    [expr {$worst_all * 1e3}] $pct $where $budget_pct $verdict]
  puts $line
  puts $channel $line
}
close $channel
if {$over} {
  fail "drop over the budget of $budget_pct%"
}
puts "TOP IR PASS"
