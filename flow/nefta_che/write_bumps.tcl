# ---------------------------------------------------------------------------
# write_bumps.tcl
# Sign-off supply sources of the top: the bump landings on M9
# ---------------------------------------------------------------------------
# Runs on the top's floorplan DEF, which holds the whole top grid. The
# feed points follow from the die, the bump grid (geometry.tcl) and the M9
# straps (pdn.tcl), none of which change after the floorplan. The output
# is the [power] table that signoff/nefta_che.toml includes.

set platform $::env(PLATFORM_DIR)
set out_file $::env(TOP_BUMPS_TOML)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_VIEWS_DIR)/che_part.lef
read_def $::env(TOP_DEF)

source $::env(NEFTA_FLOW_DIR)/bumps.tcl
lassign [bump_feed_points] points landings
write_bump_sources $out_file $points

foreach net {VDD VSS} {
  puts [format "%s: %d landings, %d feed points" $net \
    [llength [dict get $landings $net]] [llength [dict get $points $net]]]
}
