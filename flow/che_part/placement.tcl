# ---------------------------------------------------------------------------
# placement.tcl
# Wire values for timing-driven placement
# ---------------------------------------------------------------------------

# Clock wires
# The platform estimates clock wires at 51 ohm/um, as on the thin layers. The
# tree is routed on M5 (about 19 ohm/um), so placement times the clock by M5.
set_wire_rc -clock -layer M5
