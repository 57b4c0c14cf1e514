# ---------------------------------------------------------------------------
# che_part.toml
# Sign-off configuration of the partition
# ---------------------------------------------------------------------------
include = "signoff/che_part.limits.toml"
design  = "designs/che_part.json"

[files]
synth = "build/che_part/synth/che_part.v"
def   = "build/che_part/final/che_part.def"
gds   = "build/che_part/final/che_part.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/che_part_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/che_part_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/che_part_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
