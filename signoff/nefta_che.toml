# ---------------------------------------------------------------------------
# nefta_che.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------
# The bump table is generated from the final layout (make top-bumps-update)
# and checked against it in CI (make top-bumps): the supplies are fed at
# the bump landings on M9, not at the grid's pins on the die edge.
include = ["signoff/nefta_che.limits.toml", "signoff/nefta_che.bumps.toml"]
design  = "design.json"
patience = 4

# The AXI4-Lite clock is divided from the core clock on a common trunk, so
# the two have a fixed phase and paths between them are timed as synchronous.
related_clocks = [["clk", "aclk"]]

# Build folder of the top; another layout by -D top_build=FOLDER
[vars]
top_build = "build/nefta_che"

[files]
synth = "$top_build/synth/nefta_che.v"
def   = "$top_build/final/nefta_che.def"
gds   = "$top_build/final/nefta_che.gds"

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
# Ports without a budget in the specification
# ---------------------------------------------------------------------------
# Scan ports get 20% of the period each way (the SDC sets it per mode). The
# clock, reset and test pins take the same driver and load as the data pins.
# In shift mode the RE, estimate and AXI ports keep their functional budgets,
# which lie above these bounds.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.148]
output_ns = [0.0, 0.148]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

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

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the clk and aclk segments of each top scan chain, added by the scan stitch"

[[allow]]
what   = "unread_input"
names  = ["axi_arprot", "axi_awprot"]
reason = "AXI4-Lite protection attributes: the register map has one access class, so every attribute is served alike"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sync_aclk.stage1", "u_sync_aclk.stage2", "u_sync_clk.stage1", "u_sync_clk.stage2"]
modes  = ["func", "mbist"]
reason = "the asynchronous reset pin reaches only the two synchronisers, one per clock"

# The clk synchroniser asserts its output as soon as rst_n falls, and the
# register beside it samples that output on the next clk edges. The reset
# is held for at least 32 clk cycles, so a first sample caught between
# levels is replaced on the next edge; release is synchronous.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["rst_clk_q"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion of the synchronised reset into the register beside the clk synchroniser; rst_n is held for at least 32 clk cycles, and release is synchronous"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronisers, so rst_n reaches the registers directly; the tester holds it steady while the chains shift"

# ---------------------------------------------------------------------------
# Extra bench runs for coverage and mutants
# ---------------------------------------------------------------------------
# The same bench with value-checked cases that the twelve sign-off runs
# leave out: two detection iterations (the second-iteration subtract and
# the tap flags), the full-size saturating case (the lane's clamps) and
# PRBs whose covariance is zero. The mirror run gives partition 0's REs
# to all eight partitions, whose records must then be equal bit for bit,
# so every partition is checked, not only those that a case enables.
# The steep overshoot case drives one port channel of partition 5 to about
# -2.3 times full scale with a small block exponent before the lane's last
# pass, so that the value passes below the 21-bit clamp of the output stage;
# its estimates at RE 1,536 show the clamp.
# They count for coverage and mutants only.
[[extra_bench]]
top       = "nefta_che_tb"
files     = ["tb/che_tb_pkg.sv", "tb/che_tb_axi_master.sv", "tb/che_tb_re_buffer.sv",
             "tb/che_tb_est_checker.sv", "tb/che_tb_request_checker.sv",
             "tb/che_tb_port_rules.sv", "tb/nefta_che_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=vectors +case=two_iterations",
             "+test=vectors +case=saturating",
             "+test=vectors +case=quiet_prbs",
             "+test=mirror +case=partial_load",
             "+test=vectors +case=steep_overshoot +rotate=5"]
