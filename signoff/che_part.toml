# ---------------------------------------------------------------------------
# che_part.toml
# Sign-off configuration of the partition
# ---------------------------------------------------------------------------
include = "signoff/che_part.limits.toml"
design  = "designs/che_part.json"

# The partition's build folder; -D part_build=FOLDER reads another build.
[vars]
part_build = "build/che_part"

[files]
synth = "$part_build/synth/che_part.v"
def   = "$part_build/final/che_part.def"
gds   = "$part_build/final/che_part.gds"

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
# Port budgets, derived from the top (constraints/che_part_ports.sdc)
# ---------------------------------------------------------------------------
# Every partition port is registered on both sides. The spine register's
# clock-to-output, about 100 ps of top wire and 40 ps of skew between the
# levels leave 200 ps outside each input and 170 ps outside each output.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.170]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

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

# ---------------------------------------------------------------------------
# Extra bench runs for coverage and mutants
# ---------------------------------------------------------------------------
# The same bench with value-checked cases that the twelve sign-off runs
# leave out: two detection iterations (the second-iteration subtract and
# the tap flags), the full-size saturating case (the lane's clamps), PRBs
# whose covariance is zero, one bin at the tap threshold at 273 PRBs (the
# exact profile of constant REs, and the third covariance SRAM) and one bin
# one below it at 170 PRBs (the zero fill of the points above N_RE). They
# count for coverage and mutants only.
[[extra_bench]]
top       = "nefta_che_tb"
files     = ["rtl/che_sync.sv", "rtl/che_gold.sv", "rtl/che_combiner.sv",
             "rtl/che_tap_select.sv", "rtl/che_sequencer.sv", "rtl/che_axi_regs.sv",
             "rtl/nefta_che.sv",
             "tb/che_tb_pkg.sv", "tb/che_tb_axi_master.sv", "tb/che_tb_re_buffer.sv",
             "tb/che_tb_est_checker.sv", "tb/che_tb_request_checker.sv",
             "tb/che_tb_port_rules.sv", "tb/nefta_che_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=vectors +case=two_iterations",
             "+test=vectors +case=saturating",
             "+test=vectors +case=quiet_prbs",
             "+test=vectors +case=dc_threshold",
             "+test=vectors +case=below_threshold"]
