# Nefta-CHE top (nefta_che): limits from the block implementation specification.
# The top holds eight hardened partitions (che_part) and the spine logic.
# Targets are at the slow corner (SS, 0.63 V, 100 C).
kind = "block"
kit = "asap7"

# Ceiling, not a target: twice the specification's estimate of 26,000 cells
# for the top's own logic, since synthesis settings alone move the count by half.
cells = 52000

[limits]
# Static IR drop: 3% per rail at 1.25 times full-load power is 2.4% at the
# workload's (full-load) power; the top grid gets 2.0% of it, the partitions 0.4%.
ir_drop_pct = 2.0

# Core clock, 1.35 GHz, in the functional and at-speed memory-BIST modes.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# AXI4-Lite clock, 675 MHz, divided from the core clock and synchronous to it.
[[timing.clock]]
name = "aclk"
modes = ["func", "mbist"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

# Scan shift, 100 MHz, on both clock pins.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# North edge, facing the receiver's RE buffer: RE data in (330 ps outside),
# re-read requests and the RE ready out (300 ps outside).
[[timing.port]]
name = "re_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# South edge, facing the MIMO detector: whitened estimates and whitening factors.
[[timing.port]]
name = "est_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# West edge: AXI4-Lite, 600 ps outside each way, on the AXI clock.
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top routes signals up to M7, over the partitions; M8-M9 carry power.
[routing]
top_layer = "M7"

# Power and IR at the specification's slow corner.
[power]
corner = "SS"

# Throughput: a lane turns one antenna's DMRS symbol around in at most
# 70,000 cycles per iteration. The bench prints 'FIGURE lane_cycles N'.
[[goal]]
figure = "bench_lane_cycles"
max = 70000
