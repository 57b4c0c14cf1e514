# Nefta-CHE partition (che_part): limits from the block implementation specification.
# One hardened partition, instantiated eight times at the top (nefta_che).
# Targets are at the slow corner (SS, 0.63 V, 100 C).
kind = "block"
kit = "asap7"

# Ceiling, not a target: twice the specification's estimate of 38,000 cells
# per partition, since synthesis settings alone move the count by half.
cells = 76000

[limits]
# Static IR drop: the specification allows 3% per rail at 1.25 times full-load
# power. Static drop scales linearly with current, so that is 2.4% at the
# workload's (full-load) power, split 0.4% inside the partition (fed at its M6
# pins) and 2.0% in the top grid from the bumps down to the partition pins.
ir_drop_pct = 0.4

# Core clock, 1.35 GHz, in the functional and at-speed memory-BIST modes.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# Scan shift, 100 MHz, on the same clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Partitions route signals on M1-M6; M7 belongs to the top, M8-M9 to power.
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Power and IR at the specification's slow corner; each SRAM counts 5 mW when
# enabled, and every SRAM is enabled in the full-load workload.
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 5.0 }
