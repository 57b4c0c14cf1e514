# ---------------------------------------------------------------------------
# picture.tcl
# Picture of a top layout stage
# ---------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PART_VIEWS_DIR)/che_part.lef
read_def $::env(TOP_DEF)

# Partition outlines, spine cells and M7 only
# The partitions' obstructions and the M8/M9 mesh would cover the rest.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Blockages/*" visible false

# Offscreen there is no window to fit, so the die is given as the area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.3 $::env(TOP_IMAGE)

# Spine centre close up, with the cells' M1
source $::env(NEFTA_FLOW_DIR)/geometry.tcl
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M1" visible true
set spine_area [list [expr {$::spine_centre - 90}] [expr {$::spine_bottom - 10}] \
  [expr {$::spine_centre + 90}] [expr {$::spine_top + 10}]]
save_image -area $spine_area -resolution 0.06 [file rootname $::env(TOP_IMAGE)]_spine.png
