# ---------------------------------------------------------------------------
# nefta_che.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/nefta_che.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/nefta_che/synth/nefta_che.v"
def   = "build/nefta_che/final/nefta_che.def"
gds   = "build/nefta_che/final/nefta_che.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/nefta_che_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/nefta_che_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nefta_che_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "che_part"
lef  = "build/che_part/views/che_part.lef"
gds  = "build/che_part/final/che_part.gds"
lib  = { slow = "build/che_part/views/che_part_SS.lib", typical = "build/che_part/views/che_part_TT.lib", fast = "build/che_part/views/che_part_FF.lib" }

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
