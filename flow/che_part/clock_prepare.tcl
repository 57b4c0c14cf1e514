# ---------------------------------------------------------------------------
# clock_prepare.tcl
# Clock wire values and SRAM clock pins before the tree
# ---------------------------------------------------------------------------

# Clock wires
# The tree is routed on M5 (about 19 ohm/um), not on the thin layers that
# the platform's estimate assumes (51 ohm/um).
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked apart from
# the registers that talk to them. Their clock pins are taken off here and
# joined to the register tree once it is built (clock_repair.tcl).
set ::che_sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set clock_pins {}
  foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell -filter "is_register_clock==1"] {
    lappend clock_pins [get_name $lib_pin]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $clock_pins} {
      continue
    }
    lappend ::che_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock_prepare: [llength $::che_sram_clocks] macro clock pins taken off the tree"
