# ---------------------------------------------------------------------------
# global_route.tcl
# Routing capacity before global routing
# ---------------------------------------------------------------------------

# Layer reserve
# The platform keeps a quarter of each layer's tracks back for detailed
# routing. Here global routing then overflows that reserve, not the tracks
# (GRT-9010: all edges have free tracks), at the SRAM pin columns and in
# the logic band between the tiers. The detailed router clears the
# partition with a reserve of 8% on M2 to M5. M6 keeps none: its power
# straps are already counted as blockage, and its signal use is low.
set_global_routing_layer_adjustment M2-M5 0.08
set_global_routing_layer_adjustment M6 0.0
