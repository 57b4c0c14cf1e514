# ---------------------------------------------------------------------------
# picture.tcl
# Placement picture of the partition
# ---------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PART_DEF)

# Picture
# Offscreen there is no window to fit, so the die is named as the area.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_display_controls "Nets/*" visible false
save_image -area $area -resolution 0.2 $::env(PART_IMAGE)
