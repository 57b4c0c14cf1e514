# ---------------------------------------------------------------------------
# place_repair.tcl
# Setup repair of the placed cells, before legalisation
# ---------------------------------------------------------------------------
# Runs after the flow's repair_design (POST_RESIZE_TCL), on its placement
# parasitics and ideal clocks. Without it the first timing repair came after
# the clock tree, and placed slack at SS was -63.5 ps against the target of
# -37 ps (5% of the period). The flow's SETUP_SLACK_MARGIN applies; the tree
# stage repairs again.

source $::env(NEFTA_FLOW_DIR)/regions.tcl

# Buffers stay: with buffer removal the repair took out 2,020 of them,
# legalisation then moved cells up to 287 um, and placed slack fell to
# -704 ps. New cells join the spine region they stand in, which the
# legaliser would push them out of.
set existing [nefta_instance_names]
repair_timing_helper -setup -skip_buffer_removal
puts "place_repair: [nefta_join_regions $existing] repair cells joined a spine region"
