# ---------------------------------------------------------------------------
# route.tcl
# Top settings ahead of global routing
# ---------------------------------------------------------------------------

# Crosstalk buffering off
# The router's repair also buffers nets against crosstalk, which no limit
# asks for; at a top with long wires over hardened blocks it adds
# thousands of buffers and overflows. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Wide port lines over the partitions
# The north and south ports reach the spine over about 210 um of M7 with
# no cell between (no rows over the partitions). At the M7 width the
# port's driver gave up to 0.47 ns of slew against the 0.32 ns limit. M7
# takes only the widths of its table (0.032, 0.16, 0.288 um): a rule of
# three times the width (0.096 um) was drawn at the plain width on every
# line (DRT-9973). NEFTA_PORT_LINE_WIDTH gives the rule's width in um,
# 0 for none; wires of 0.16 um need 0.072 um of space.
set port_line_width   $::env(NEFTA_PORT_LINE_WIDTH)
set port_line_spacing 0.072
if {$port_line_width > 0} {
  create_ndr -name port_lines -width [list M7 $port_line_width] -spacing [list M7 $port_line_spacing]
  set widened 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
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
      incr widened
    }
  }
  puts "route: $widened port nets on M7 at $port_line_width um"
} else {
  puts "route: port nets on M7 at the plain width"
}
