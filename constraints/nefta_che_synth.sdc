# ---------------------------------------------------------------------------
# nefta_che_synth.sdc
# Top constraints for synthesis, with room for spine wires
# ---------------------------------------------------------------------------
# Read from the repository root.

# Functional constraints
source constraints/nefta_che_func.sdc

# Wire allowance
# Synthesis sees no wires, and most top paths run between registers up to
# 220 um apart along the spine, about 200 ps of wire and repeaters at the
# slow corner. The setup uncertainty here takes that time off every path, so
# that adders and comparators after a long hop are built for what is left.
# Placement and sign-off read the functional constraints.
set wire_allowance 200
set_clock_uncertainty -setup [expr {22 + $wire_allowance}] [get_clocks clk]
set_clock_uncertainty -setup [expr {22 + $wire_allowance}] [get_clocks aclk]

# Port budgets
# Paths at the ports have no long spine wire to allow for, and a port path
# that missed the tighter clock would have synthesis relax the whole clock.
# Each external delay gives the allowance back.
set_input_delay {*}$core_outside -max [expr {330 - $wire_allowance}] $re_inputs
set_output_delay {*}$core_outside -max [expr {300 - $wire_allowance}] $re_outputs
set_output_delay {*}$core_outside -max [expr {370 - $wire_allowance}] [get_ports {est_*}]
set_input_delay {*}$axi_outside -max [expr {600 - $wire_allowance}] $axi_inputs
set_output_delay {*}$axi_outside -max [expr {600 - $wire_allowance}] $axi_outputs
