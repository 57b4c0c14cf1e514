# ---------------------------------------------------------------------------
# part_abstract.tcl
# Floorplan abstract of che_part for the top
# ---------------------------------------------------------------------------
# Stands in for the placed partition's views until its flow has a layout.
# The outline, pin edge and grid follow the partition floorplan of the
# architecture; the timing view registers every port, as the partition does.

package require json

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(PART_ABSTRACT_DIR)
file mkdir $out_dir

# Partition outline
# Macros: 11 x fakeram_256x128 (16.72 x 84 um) = 15,449 um^2.
# Cells: 6,306 um^2 at the first synthesis, flops counted as scan flops.
# At 63% utilisation the partition flow makes a core of 174.1 x 200.9 um
# (two SRAM tiers of 84 um, the port band and the logic band set the
# height); with its 2.16 um margins the outline is 178.416 x 205.2 um.
# The routed partition's own views (make part-views) replace these.
set part_width  178.416
set part_height 205.200
set core_margin 2.16

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Port list
set channel [open $::env(PART_PORTS) r]
set ports_json [read $channel]
close $channel
set ports [dict get [json::json2dict $ports_json] modules che_part ports]

# Port-register model
# Each input bit lands on a register and each output bit leaves one (a
# toggling register, so that no constant net becomes a supply pin),
# so the timing view holds real setup, hold and clock-to-output arcs.
set register DFFHQNx1_ASAP7_75t_R
set netlist_file $out_dir/che_part_ports.v
set channel [open $netlist_file w]
set declarations {}
set body {}
set index 0
set pin_order {}
dict for {name port} $ports {
  set direction [dict get $port direction]
  set width [llength [dict get $port bits]]
  if {$width == 1} {
    lappend declarations "  $direction $name;"
    set bits [list $name]
  } else {
    lappend declarations "  $direction \[[expr {$width - 1}]:0\] $name;"
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
  foreach bit $bits {
    lappend pin_order $bit
    if {$name eq "clk"} {
      continue
    }
    if {$direction eq "input"} {
      lappend body "  $register r$index (.CLK(clk), .D($bit), .QN());"
    } else {
      lappend body "  $register r$index (.CLK(clk), .D($bit), .QN($bit));"
    }
    incr index
  }
}
puts $channel "module che_part ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel [join $body "\n"]
puts $channel "endmodule"
close $channel

read_verilog $netlist_file
link_design che_part

# Outline and tracks
# The grid stays within the core, as in the partition's flow, so that the
# M6 pins of abutted partitions do not touch.
initialize_floorplan \
  -die_area  [list 0 0 $part_width $part_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$part_width - $core_margin}] [expr {$part_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Signal pins
# All pins sit on M5 along the spine-facing edge, the top edge in the
# unmirrored (south row) orientation, in the order of the port list.
set pin_margin 2.0
set pin_pitch [expr {($part_width - 2 * $pin_margin) / [llength $pin_order]}]
set position $pin_margin
foreach bit $pin_order {
  set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $bit -layer M5 -location [list $track $part_height] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  set position [expr {$position + $pin_pitch}]
}

# Power grid
# The partition flow's own grid script: M1/M2 rails, M5 and M6 straps,
# with the M6 straps as the block's supply pins.
source $::env(PART_PDN_TCL)
pdngen

# Supply pins on M6 only
# The abstract writer makes pins of the grid's shapes on every layer; the
# partition's supply pins are its M6 straps alone. The other layers are
# obstructed below like the rest.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# Obstructions
# The placed partition routes M1-M6 everywhere; M3 and M4 carry no grid
# here, so they are blocked explicitly before the abstract is written.
set tech [ord::get_db_tech]
set width_dbu  [ord::microns_to_dbu $part_width]
set height_dbu [ord::microns_to_dbu $part_height]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  odb::dbObstruction_create $block $layer 0 0 $width_dbu $height_dbu
}
write_abstract_lef -bloat_occupied_layers $out_dir/che_part.lef
write_def $out_dir/che_part_floorplan.def

# Timing view
# The clock's driving cell adds its delay to every arc of the view, so
# set_driving_cell is made a no-op while the partition's constraints load.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PART_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name che_part -cell_name che_part $out_dir/che_part_SS.lib
