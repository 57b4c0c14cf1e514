# ---------------------------------------------------------------------------
# flat_margin.sdc
# Extra setup margin on the covariance unit's product registers (flow only)
# ---------------------------------------------------------------------------
# Read from the repository root after the mode's constraints, by the flow's
# SDC and by the ECO stage; sign-off does not read it.
#
# Flat timing of the whole block reads the paths into these registers up to
# 36 ps worse than the partition alone does: laypnr adds a delay where inputs
# of one gate switch together, and flat, with the top's clock tree ahead of
# the partition, the arrival windows of the adder gates in the products
# overlap. Only these registers showed it (every endpoint of the partition
# within 47 ps of the limit alone was compared, all eight instances): the
# bank multipliers' products, the residual unit's squares and the loading
# product of the inverse Cholesky. The margin makes the partition's own
# repair keep them that much further from the limit.

# Margin over the clock's setup uncertainty, in ps
# 36 ps was the largest flat penalty; the repair's own margin (20 ps in the
# ECO stage) covers the rest.
set flat_product_margin 25

# The clock's setup uncertainty (constraints/che_part_clocks.sdc), which a
# pin's own uncertainty replaces
set clock_setup_uncertainty 22

set flat_product_clock_pins [get_pins -quiet -regexp \
  {u_cov\.(g_bank\[[0-9]+\]\.u_multiplier\.p\[|u_residual\.square|u_cholesky\.d_value\[)[^/]*/CLK}]
if {[llength $flat_product_clock_pins] == 0} {
  error "flat_margin.sdc: no product registers found"
}
set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $flat_product_margin}] $flat_product_clock_pins
puts "flat_margin.sdc: [llength $flat_product_clock_pins] product registers get $flat_product_margin ps more setup margin"
