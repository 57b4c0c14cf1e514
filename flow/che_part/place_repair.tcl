# ---------------------------------------------------------------------------
# place_repair.tcl
# Setup repair of the placed cells, before legalisation
# ---------------------------------------------------------------------------
# Runs after the flow's repair_design (POST_RESIZE_TCL), on its placement
# parasitics and ideal clocks. Without it the first timing repair came after
# the clock tree, and placed slack at SS was -44.5 ps at che_part and
# -63.5 ps at nefta_che against the target of -37 ps (5% of the period).
# The flow's SETUP_SLACK_MARGIN applies; the tree stage repairs again.
repair_timing_helper -setup
