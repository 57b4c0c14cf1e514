# ---------------------------------------------------------------------------
# early_ir.tcl
# Early static drop of the planned top grid
# ---------------------------------------------------------------------------
# Runs on the floorplan DEF, before any top cell is placed. The bumps'
# 16 um landings are the sources; the loads are an estimated current map.
#
# Current map at full load (SS, 0.63 V)
#   partition   11 SRAMs x 5 mW (all enabled, as in R1)       = 55.0 mW
#               cells: 2.0 W/mm^2 in all less 1.4 W/mm^2 for
#               the SRAMs = 0.6 W/mm^2 x 178.4 x 205.2 um     = 22.0 mW
#               together 77 mW, 2.1 W/mm^2 over the outline, drawn at the
#               partition's M6 supply pins (the top's budget ends there)
#   spine       26,000 cells at the partitions' 0.58 uW a cell
#               (22 mW / 38,000)                              = 15.0 mW
#               spread evenly over the spine's tap cells, the only cells
#               placed at the floorplan
#   total       8 x 77 + 15 = 631 mW, 1.0 A from each rail
# Budget: 2.0% of 0.63 V, 12.6 mV, from the bumps to the partition pins.

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(TOP_IR_DIR)
file mkdir $out_dir

# Estimate settings (W)
set sram_power      0.005
set srams_per_part  11
set cell_density    0.6e-6
set spine_power     0.015
set supply          0.63
set budget_pct      2.0

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_VIEWS_DIR)/che_part.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $::env(PART_VIEWS_DIR)/che_part_SS.lib
read_def $::env(TOP_DEF)
source $platform/setRC.tcl
source $::env(NEFTA_FLOW_DIR)/layer_rc.tcl

# Bump landings
source $::env(NEFTA_FLOW_DIR)/bumps.tcl
lassign [bump_feed_points] points landings
write_bump_sources $out_dir/bumps.toml $points
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set channel [open $out_dir/[string tolower $net].vsrc w]
  foreach landing [dict get $landings $net] {
    lassign $landing x y
    puts $channel [format "%.3f,%.3f,%.1f,%.2f" $x $y $::bump_landing $voltage]
  }
  close $channel
}

# Partition loads
set block [ord::get_db_block]
set part_area [expr {$::part_width * $::part_height}]
set part_power [expr {$srams_per_part * $sram_power + $cell_density * $part_area}]
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "che_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $part_power
  } elseif {[string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
    lappend taps [$inst getName]
  }
}

# Spine load over the tap cells
set tap_power [expr {$spine_power / [llength $taps]}]
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power $tap_power
}
puts [format "Loads: partitions %.1f mW each, spine %.1f mW over %d tap cells" \
  [expr {$part_power * 1e3}] [expr {$spine_power * 1e3}] [llength $taps]]

# Analysis per rail
set report {}
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -vsrc $out_dir/[string tolower $net].vsrc \
    -voltage_file $out_dir/[string tolower $net]_voltage.csv \
    -error_file $out_dir/[string tolower $net]_errors.rpt
}

# Worst drop at the partition pins and over the whole rail
# The voltage file lists every instance's supply terminal; the partitions'
# terminals give the drop that the top's 2.0% budget covers.
set channel [open $out_dir/summary.txt w]
foreach net {VDD VSS} {
  set input [open $out_dir/[string tolower $net]_voltage.csv r]
  gets $input header
  set worst_part 0.0
  set worst_all 0.0
  while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set instance [lindex $fields 0]
    set voltage [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst_all [expr {max($worst_all, $drop)}]
    if {[string match u_part* $instance]} {
      set worst_part [expr {max($worst_part, $drop)}]
    }
  }
  close $input
  set line [format "%s worst drop at partition pins %.2f mV (%.2f%%), anywhere %.2f mV (%.2f%%), budget %.1f%%: %s" \
    $net [expr {$worst_part * 1e3}] [expr {100 * $worst_part / $supply}] \
    [expr {$worst_all * 1e3}] [expr {100 * $worst_all / $supply}] $budget_pct \
    [expr {100 * $worst_all / $supply <= $budget_pct ? "within" : "over"}]]
  puts $line
  puts $channel $line
}
close $channel
