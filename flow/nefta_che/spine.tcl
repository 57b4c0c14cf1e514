# ---------------------------------------------------------------------------
# spine.tcl
# Spine placement regions for the top logic
# ---------------------------------------------------------------------------
# Every register that faces a pin sits beside it: the partition stages by
# the partition pins of their column, the RE handshake and request
# registers under their north pins, the estimate valid and tag registers
# over their south pins. The sequencer, reference generators, tap selector,
# root clock gates and active configuration sit at the centre, the AXI4-Lite
# registers at the west end, and the relays and half sums between the
# columns of each half.

source $::env(NEFTA_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Top logic only in the spine
# Hard blockages over the margins beside the partitions keep every cell,
# repeaters included, off the RE and estimate crossings.
create_blockage -region [list 0 $::spine_top $::die_width $::die_height]
create_blockage -region [list 0 0 $::die_width $::spine_bottom]

# Heights across the spine
# The stage and relay regions take a band along each edge of the spine. The
# rows between the bands belong to no region, so that the repeaters of the
# long wires along the spine, which join no group, can stand anywhere
# along it. Pin registers at the centre take a strip along each edge.
set band_height  9.18
set strip_height 3.24
# Six rows along each edge stay free too, for the buffers of the top's
# ports, straight under or over their pins: a column's 256 RE pins or 128
# estimate pins need about three rows of port buffers over their band, and
# the repeaters of placement come on top.
set edge_rows 1.62
set north_band [list [expr {$::spine_top - $edge_rows - $band_height}] [expr {$::spine_top - $edge_rows}]]
set south_band [list [expr {$::spine_bottom + $edge_rows}] [expr {$::spine_bottom + $edge_rows + $band_height}]]
set north_strip [list [expr {$::spine_top - $edge_rows - $strip_height}] [expr {$::spine_top - $edge_rows}]]
set south_strip [list [expr {$::spine_bottom + $edge_rows}] [expr {$::spine_bottom + $edge_rows + $strip_height}]]
set centre_rows [list [expr {$::spine_bottom + $edge_rows + $strip_height}] [expr {$::spine_top - $edge_rows - $strip_height}]]
set full_rows [list $::spine_bottom $::spine_top]

# Partition pin band
# The x range of all signal pins of the partition, the same in both rows
# since the north row is mirrored about the x axis only.
set master [[ord::get_db] findMaster che_part]
set pins_left 1e9
set pins_right -1e9
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pins_left  [expr {min($pins_left, [ord::dbu_to_microns [$box xMin]])}]
      set pins_right [expr {max($pins_right, [ord::dbu_to_microns [$box xMax]])}]
    }
  }
}

# Stage columns
# A column's stages take the x range of its partitions' pins, with a
# margin of 6 um for the registers at the ends of the pin band.
set stage_margin 6.0
for {set column 0} {$column < 4} {incr column} {
  set stage_left($column)  [expr {$::column_left($column) + $pins_left - $stage_margin}]
  set stage_right($column) [expr {$::column_left($column) + $pins_right + $stage_margin}]
}

# Region boxes: name, x from, x to, y from, y to
# The relays of each half sit in the gap between its two columns, on the
# side of the inner column, which is nearer the centre; the centre
# takes the gap between the inner columns; the pin registers take 40 um
# around their pins (pins.tcl: north from 20 um west of the centre to the
# centre, south 20 um either side of it).
# The pin regions start clear of the inner west column's stages: sign-off's
# placement check fails a cell that stands in a region of which it is no
# member, also where two regions overlap (62 cells of column 1 did with the
# 245.8 um partition, whose stage columns reach 6.5 um past the centre
# less 30 um).
set gap 4.0
set relay_width 70.0
set pins_west [expr {max($::spine_centre - 30.0, $stage_right(1) + $gap)}]
set boxes [list \
  spine_north_pins  $pins_west [expr {$::spine_centre + 10.0}] {*}$north_strip \
  spine_south_pins  $pins_west [expr {$::spine_centre + 30.0}] {*}$south_strip]
for {set column 0} {$column < 4} {incr column} {
  lappend boxes spine_column${column}_north $stage_left($column) $stage_right($column) {*}$north_band
  lappend boxes spine_column${column}_south $stage_left($column) $stage_right($column) {*}$south_band
}
lappend boxes \
  spine_relay_west  [expr {$stage_left(1) - $gap - $relay_width}] [expr {$stage_left(1) - $gap}] {*}$north_band \
  spine_relay_east  [expr {$stage_right(2) + $gap}] [expr {$stage_right(2) + $gap + $relay_width}] {*}$north_band \
  spine_west        $::edge_margin [expr {$stage_left(0) - $gap}] {*}$full_rows \
  spine_centre      [expr {$stage_right(1) + 0.5}] [expr {$stage_left(2) - 0.5}] {*}$centre_rows

# Cell rules: pattern and region, the first match wins
# Synthesis keeps the register names of the RTL (instance.register[bit]).
# Stage u_spine<c> serves north partition c and u_spine<c+4> south
# partition c + 4. The RE words of both arrive from the north pins, and the
# estimate outputs of both leave at the south pins.
set rules {
  u_sequencer.re_*           spine_north_pins
  {est_valid_q_pin\[*}       spine_south_pins
  est_tag_*                  spine_south_pins
}
# The outer columns' beat registers sit at the relay of their half, about
# halfway between the centre and the partition pins, where the beat control
# from the centre and the reference bits to the partition pins each take
# one half of the 400 um.
foreach {column half} {0 0 3 1} {
  foreach part [list $column [expr {$column + 4}]] {
    lappend rules u_spine${part}.spine_beat_* [lindex {spine_relay_west spine_relay_east} $half]
  }
}
for {set column 0} {$column < 4} {incr column} {
  set south [expr {$column + 4}]
  foreach kind {spine_est_data_delay spine_out_data spine_est_pin_valid spine_est_data_valid} {
    lappend rules u_spine${column}.${kind}* spine_column${column}_south
  }
  lappend rules u_spine${south}.spine_re_word* spine_column${column}_north
  lappend rules u_spine${column}.* spine_column${column}_north
  lappend rules u_spine${south}.* spine_column${column}_south
  foreach name {column_valid column_own column_nbr} {
    lappend rules "u_combiner.${name}\\\[$column\\\]*" spine_column${column}_north
  }
  lappend rules "u_combiner.enable_q\\\[$column\\\]*" spine_column${column}_north
  lappend rules "u_combiner.enable_q\\\[$south\\\]*" spine_column${column}_north
}

# Relays and copies of each half: h = 0 west (partitions 0, 1, 4 and 5)
# and h = 1 east (partitions 2, 3, 6 and 7)
set half_region {spine_relay_west spine_relay_east}
set half_copies {
  spine_rst_relay part_rst_half u_sequencer.floor_enable cfg_copy_n_prb cfg_copy_win_own cfg_copy_win_nbr cfg_copy_nbr_amp cfg_copy_load
  cfg_copy_pivot_min cfg_copy_pair job_copy_valid job_copy_phase job_copy_iter
  job_copy_unit job_copy_cdm job_copy_ref job_copy_first bist_copy floor_copy
  tag_source fan_valid fan_own fan_nbr
  u_combiner.half_own u_combiner.half_nbr u_combiner.half_valid
}
set partition_relays {
  done_relay res_relay_valid res_relay_power bist_relay_done bist_relay_fail
  est_valid_q clamp_bits
}
for {set half 0} {$half < 2} {incr half} {
  foreach name $half_copies {
    lappend rules "${name}\\\[$half\\\]*" [lindex $half_region $half]
  }
}
for {set part 0} {$part < 8} {incr part} {
  set half [expr {($part % 4) / 2}]
  foreach name $partition_relays {
    lappend rules "${name}\\\[$part\\\]*" [lindex $half_region $half]
  }
}
foreach {name half} {floor_1\\[0\\] 0 floor_1\\[2\\] 0 floor_2\\[0\\] 0 floor_1\\[1\\] 1 floor_1\\[3\\] 1 floor_2\\[1\\] 1} {
  lappend rules "u_sequencer.${name}*" [lindex $half_region $half]
}
lappend rules tag_east      spine_south_pins
lappend rules west_*        spine_relay_west
lappend rules east_*        spine_relay_east
lappend rules u_regs.next_* spine_relay_west
lappend rules relay_*       spine_relay_west
lappend rules u_regs.cfg_*  spine_centre
lappend rules u_regs*       spine_west
foreach pattern {u_sequencer* u_combiner* u_tap_select* u_gold* g_gate* u_gate* gate_* spine_cfg* spine_floor*
                 spine_unit* combiner_rst clamp_*} {
  lappend rules $pattern spine_centre
}

# Regions and groups
foreach {name left right bottom top} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $left] [um $bottom] [um $right] [um $top]
  set group($name) [odb::dbGroup_create $region $name]
  set named($name) 0
}

foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getGroup] ne "NULL"} {
    continue
  }
  # Escaped names keep a backslash before each bracket
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern region} $rules {
    if {[string match $pattern $name]} {
      if {$region ne "free"} {
        $group($region) addInst $inst
        incr named($region)
      }
      break
    }
  }
}

# Combinational fan-in of a group's registers
# Synthesis names registers only, so the logic between the named registers
# joins their group through its connections, up to a register, port or
# partition.
proc add_fan_in {group} {
  set front [$group getInsts]
  set seen [dict create]
  foreach inst $front {
    dict set seen [$inst getName] 1
  }
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $seen [$source getName]] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          if {[$source getGroup] ne "NULL"} {
            continue
          }
          dict set seen [$source getName] 1
          $group addInst $source
          lappend next $source
        }
      }
    }
    set front $next
  }
}

# Groups take their logic in the order of the boxes: pins first, the centre last
foreach {name left right bottom top} $boxes {
  add_fan_in $group($name)
  puts [format "Region %-20s x %7.2f to %7.2f, y %7.2f to %7.2f um: %5d named cells, %5d with their logic" \
    $name $left $right $bottom $top $named($name) [llength [$group($name) getInsts]]]
}
