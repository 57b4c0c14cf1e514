# ---------------------------------------------------------------------------
# write_def.tcl
# Placed partition as DEF
# ---------------------------------------------------------------------------

read_db $::env(PART_RESULTS)/3_place.odb
write_def $::env(PART_DEF)
