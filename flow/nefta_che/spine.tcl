# ---------------------------------------------------------------------------
# spine.tcl
# Spine placement regions for the top logic
# ---------------------------------------------------------------------------
# The root clock gates, sequencer, combiner, tap selector and reference
# generators sit at the spine's centre, where the clock tree step then puts
# the clock root; the AXI4-Lite registers at its west end, next to their
# pins. Cells are found by the name patterns of the flow settings.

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

# Regions
# Width of each region in um along the spine. The global placer keeps
# other cells out even of an inclusive region, so each is sized for its
# own cells: about 11,000 at the centre and 2,500 at the west end.
set centre_width 120.0
set west_width   80.0
set centre_cells [concat $::env(SPINE_CENTRE_CELLS) {spine_cfg* fan_* est_valid* est_tag* tag_source* clamp_*}]
set regions [list \
  spine_centre [expr {$::spine_centre - $centre_width / 2}] [expr {$::spine_centre + $centre_width / 2}] \
    $centre_cells \
  spine_west $::edge_margin [expr {$::edge_margin + $west_width}] \
    $::env(SPINE_WEST_CELLS)]

# Partition stages
# Each stage instance (u_spine<p>) keeps its RE and estimate registers
# beside the partition's RE pin band, where those lines cross the spine.
# Its control registers sit there too for the two inner columns; for the
# outer columns, about 380 um from the centre, they sit 40% of the way in,
# clear of the inner column's region, so that no cycle runs much further
# than about 230 um.
set ::stage_width 60.0
set far_column  200.0
set master [[ord::get_db] findMaster che_part]
set band_left 1e9
set band_right -1e9
foreach mterm [$master getMTerms] {
  if {![string match re_* [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set band_left  [expr {min($band_left, [ord::dbu_to_microns [$box xMin]])}]
      set band_right [expr {max($band_right, [ord::dbu_to_microns [$box xMax]])}]
    }
  }
}

proc stage_region {middle} {
  set left [expr {$middle - $::stage_width / 2}]
  return [list $left [expr {$left + $::stage_width}]]
}

set data_kinds {spine_re_word* spine_re_data* spine_est_data* spine_out_data*}
for {set column 0} {$column < 4} {incr column} {
  set parts [list $column [expr {$column + 4}]]
  set band_middle [expr {$::column_left($column) + ($band_left + $band_right) / 2.0}]
  set data_cells {}
  set control_cells {}
  foreach part $parts {
    foreach kind $data_kinds {
      lappend data_cells u_spine$part.$kind
    }
    lappend control_cells u_spine$part.*
  }
  lassign [stage_region $band_middle] left right
  if {abs($band_middle - $::spine_centre) > $far_column} {
    lappend regions spine_data$column $left $right $data_cells
    lassign [stage_region [expr {$band_middle + 0.4 * ($::spine_centre - $band_middle)}]] left right
    lappend regions spine_control$column $left $right $control_cells
  } else {
    lappend regions spine_column$column $left $right [concat $data_cells $control_cells]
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

foreach {name left right patterns} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $left] [um $::spine_bottom] [um $right] [um $::spine_top]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  add_fan_in $group
  puts [format "Region %-12s x %7.2f to %7.2f um: %d named cells, %d with their logic" \
    $name $left $right $count [llength [$group getInsts]]]
}
