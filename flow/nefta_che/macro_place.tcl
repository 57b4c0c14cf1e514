# ---------------------------------------------------------------------------
# macro_place.tcl
# Eight partitions in two rows around the spine
# ---------------------------------------------------------------------------
# North row u_part0..3 west to east, mirrored about the x axis so that
# their pin edge faces the spine; south row u_part4..7 unmirrored.
# place_macro snaps each copy so that its pins land on the top's tracks.

source $::env(NEFTA_FLOW_DIR)/geometry.tcl

set north_y [expr {$::spine_top}]
set south_y [expr {$::edge_margin}]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "che_part"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_part(\d)$} $name -> index]} {
    error "unexpected partition instance $name"
  }
  set column [expr {$index % 4}]
  set x $::column_left($column)
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  } else {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  }
}

# Report
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "che_part"} {
    set box [$inst getBBox]
    puts [format "%-8s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
