# ---------------------------------------------------------------------------
# route.tcl
# Top settings ahead of global routing
# ---------------------------------------------------------------------------

# Crosstalk buffering off
# The router's repair also buffers nets against crosstalk, which no limit
# asks for; at a top with long wires over hardened blocks it adds
# thousands of buffers and overflows. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Hold margin of the repair after global routing
# That repair times the RE inputs on estimates, against the reference
# register of the tree step, and padded some 50 ps past what extracted
# wires need, which later cost them setup. It only meets hold here; the
# repair after detailed routing adds the margin on extracted wires.
set ::env(HOLD_SLACK_MARGIN) 0

# Clock trunks on M6
# The trunks from the west pins to the spine's centre (cts.tcl) run about
# 480 um along x. M6 has 12 ohm/um against 19 on M5 and 20 on M4.
set trunk_layers M6-M7
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^(a?clk)_trunk_[0-9]+_net$} [$net getName]] || [$net getName] in {clk aclk}} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers $trunk_layers $trunk_nets
puts "route: [llength $trunk_nets] clock trunk nets on $trunk_layers"

# Port lines over the partitions
# The north and south ports reach the spine over about 210 um of M7 with
# no cell between (no rows over the partitions), driven by the port's
# outside driver. At the plain width and spacing the router packed the RE
# lines on neighbouring tracks: a line between two neighbours took 50 fF
# of coupling over 210 um (59 fF in all, against 25 fF alone) and 455 ps
# of slew at SS against the 320 ps limit; 59 lines with at least one
# neighbour missed. Sign-off counts coupling as load. One free track
# between input lines (0.096 um of space) cuts the coupling from 0.12 to
# 0.05 fF/um a side. Pins take every third track, so the rule fits them.
# M7 takes only the widths of its table (0.032, 0.16, 0.288 um): a rule of
# three times the width (0.096 um) was drawn at the plain width on every
# line (DRT-9973). NEFTA_PORT_LINE_WIDTH gives the rule's width in um,
# 0 for the plain width; wires of 0.16 um need at least 0.072 um of space.
set plain_line_width  0.032
set port_line_width   $::env(NEFTA_PORT_LINE_WIDTH)
set port_line_spacing 0.096
if {$port_line_width == 0} {
  set port_line_width $plain_line_width
}
# The ECO stage reads this file again, with the rule already in the database.
if {[[ord::get_db_block] findNonDefaultRule port_lines] eq "NULL"} {
  create_ndr -name port_lines -width [list M7 $port_line_width] -spacing [list M7 $port_line_spacing]
}

# Input port nets with M7 pins
# Outputs leave the spine from a port buffer into 5 fF and keep the
# default rule, which leaves M7 tracks free. Each line's buffer is kept
# as placed: with the rule, the repair after global routing swapped
# about 220 of them from SLVT to RVT, which cost the RE inputs 60 ps of
# setup at SS. Hold is then padded on the net behind the buffer.
set ruled 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$port getIoType] ne "INPUT"} {
    continue
  }
  set layers {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {"M7" in $layers} {
    assign_ndr -ndr port_lines -net [$net getName]
    incr ruled
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "route: $ruled input port nets on M7 at $port_line_width um width, $port_line_spacing um space"
