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
