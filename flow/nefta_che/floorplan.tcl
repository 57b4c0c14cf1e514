# ---------------------------------------------------------------------------
# floorplan.tcl
# Top die and core from the partition outline
# ---------------------------------------------------------------------------
# Runs ahead of initialize_floorplan and sets the die and core areas that
# the flow's floorplan step reads.

source $::env(NEFTA_FLOW_DIR)/geometry.tcl

# Die and core
set ::env(DIE_AREA)  [list 0 0 $::die_width $::die_height]
set ::env(CORE_AREA) [list $::edge_margin $::edge_margin \
  [expr {$::die_width - $::edge_margin}] [expr {$::die_height - $::edge_margin}]]

puts [format "Partition %.3f x %.3f um, die %.3f x %.3f um, spine %.2f um from y = %.2f" \
  $::part_width $::part_height $::die_width $::die_height $::spine_height $::spine_bottom]
