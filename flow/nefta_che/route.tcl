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
# The north and south ports reach the spine over about 230 um of M7 with
# no cell between (no rows over the partitions). At the M7 width the
# port's driver gave 0.48 ns of slew against the 0.32 ns limit; three
# times the width cuts the wire's resistance to a third.
set port_width_factor 3
create_ndr -name port_lines -width [list M7 *$port_width_factor] -spacing [list M7 *1]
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
puts "route: $widened port nets on M7 widened $port_width_factor times"
