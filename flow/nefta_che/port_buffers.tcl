# ---------------------------------------------------------------------------
# port_buffers.tcl
# A kept buffer at every top port
# ---------------------------------------------------------------------------
# Runs after global placement, once the flow's buffer_ports has run. That
# command leaves out inputs under case analysis and inputs without an
# external delay (test_mode, rst_n), and timing repair later took the
# buffer off re_req_ready. Every port other than the clocks gets a buffer
# here if it has none, and the net between pin and buffer is marked
# dont_touch, so that repair may size the buffer but not remove it.

# Same cell as the flow's BUFFER_PORTS_ARGS
set port_buffer_cell BUFx12f_ASAP7_75t_R
set ::clock_ports {clk aclk}

set block [ord::get_db_block]

# Port buffer test
# An input is buffered when its net reaches exactly one cell, a buffer; an
# output when a buffer drives it.
proc port_has_buffer {port net} {
  set iterms [$net getITerms]
  if {[$port getIoType] eq "OUTPUT"} {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        return [string match BUF* [[[$iterm getInst] getMaster] getName]]
      }
    }
    return 0
  }
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  return [string match BUF* [$master getName]]
}

# Ports that switch
# Clocks get their tree; unused inputs and outputs tied to a constant
# need no buffer.
proc port_switches {port net} {
  if {[$port getName] in $::clock_ports || $net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 0
  }
  foreach iterm $iterms {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Missing buffers
set added {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![port_switches $port $net] || [port_has_buffer $port $net]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
    -buffer_name port_buffer -net_name port_net
  lappend added [$port getName]
}
puts "port_buffers: [llength $added] ports buffered here: $added"

# Pin-side nets kept
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![port_switches $port $net]} {
    continue
  }
  if {![port_has_buffer $port $net]} {
    error "port_buffers: [$port getName] still has no buffer of its own"
  }
  set_dont_touch [$net getName]
  incr kept
}
puts "port_buffers: $kept port nets kept"

# Buffers under the north and south pins
# The RE and estimate lines cross a partition on M7 to the spine. Global
# placement left some RE input buffers 10 to 41 um along the spine from
# their pin, and those lines reached 350 to 480 ps of slew at sign-off
# against 320 (41 fF under the pin, 47 to 51 fF with the run along the
# spine). Over the west region (x below 80 um) a buffer outside its group
# is pushed east by the legaliser, so it joins the region's group there.
source $::env(NEFTA_FLOW_DIR)/geometry.tcl
source $::env(NEFTA_FLOW_DIR)/regions.tcl
set edge_row_offset 0.81

proc port_buffer_of {port net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return NULL
}

set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {![port_switches $port $net]} {
    continue
  }
  set box [$port getBBox]
  set pin_y [ord::dbu_to_microns [$box yMin]]
  if {$pin_y > $::spine_top} {
    set y [expr {$::spine_top - $edge_row_offset}]
  } elseif {$pin_y < $::spine_bottom} {
    set y [expr {$::spine_bottom + $edge_row_offset}]
  } else {
    continue
  }
  set buffer [port_buffer_of $port $net]
  if {$buffer eq "NULL"} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [ord::microns_to_dbu $y]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set group [nefta_region_group $x $y]
  if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
    $group addInst $buffer
  }
  incr moved
}
puts "port_buffers: $moved buffers moved under their north or south pins"
