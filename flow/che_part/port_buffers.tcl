# ---------------------------------------------------------------------------
# port_buffers.tcl
# Output port buffers at their pins, held in size
# ---------------------------------------------------------------------------
# Runs after global placement. The placer pulls each output buffer towards
# its driver, and repair then sizes it for the 5 fF port load: res_power[12]
# ended as a BUFx4 190 um south of its pin, and the view gave 489 ps of slew
# at 46 fF. Here the last repeater of each output moves to its pin as a
# strong cell that repair leaves alone; the net behind it gets repeaters.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Output driver cells
# At SS a BUFx6f drives 23 fF (150 um of top wire on M5 to M7) with 61 ps of
# slew, and 46 fF with 116 ps, against the top's limit of 320 ps. Timing-driven
# placement rebuffers some port nets, which then end on an inverter: that one
# becomes an INVx6 and keeps the polarity.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_R]
set inverter_master [$db findMaster INVx6_ASAP7_75t_R]

# Kind of a repeater cell, from the libraries
proc port_repeater_kind {master_name} {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell eq ""} {
    return ""
  }
  if {[get_property $cell is_buffer]} {
    return buffer
  }
  if {[get_property $cell is_inverter]} {
    return inverter
  }
  return ""
}

# Distance between a cell and a pin, in um
proc port_buffer_distance {inst pin_x pin_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}
}

# Drivers of the output ports
set moved 0
set skipped {}
set far 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set kind ""
  if {$driver ne "" && [llength [$net getITerms]] == 1} {
    set inst [$driver getInst]
    set kind [port_repeater_kind [[$inst getMaster] getName]]
  }
  if {$kind eq ""} {
    lappend skipped [$bterm getName]
    continue
  }

  # Strong cell of the same kind
  if {$kind eq "buffer"} {
    $inst swapMaster $buffer_master
  } else {
    $inst swapMaster $inverter_master
  }

  # At the pin centre, clamped into the core
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far [expr {max($far, [port_buffer_distance $inst $pin_x $pin_y])}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr moved
}

puts [format "port_buffers: %d output drivers at their pins, the farthest was %.1f um away" $moved $far]
if {[llength $skipped] > 0} {
  puts "port_buffers: no repeater of its own on [llength $skipped] outputs: $skipped"
}
