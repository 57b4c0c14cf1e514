# ---------------------------------------------------------------------------
# nefta_che.sdc
# Flow constraints, functional clocks with scan pins free
# ---------------------------------------------------------------------------
# Read from the repository root after the clock tree. Sign-off holds
# scan_en by case analysis in each mode; the flow leaves it free, so that
# shift paths along the chains are timed and get hold repair.

# Clocks
# Core clock 1.35 GHz, AXI4-Lite clock 675 MHz.
set clock_period 740.7
set axi_clock_period 1481.4
source constraints/nefta_che_clocks.sdc

# Ports
source constraints/nefta_che_ports.sdc

# Setup margin on the RE port lines
# These lines cross the north partitions, about 210 um of M7 at 2.7 kohm
# and 41 fF. On the failing lines sign-off's parasitics read 33 to 41 ps
# more delay at SS, and 24 to 34 ps more at FF, than the flow's own
# extraction, so the flow passed them at setup and padded them for hold.
# The flow alone times them 40 ps later at setup; hold keeps the budget.
set re_line_margin 40
set_input_delay {*}$core_outside -max [expr {330 + $re_line_margin}] $re_inputs

# Mode pins
# test_mode bypasses the reset synchronisers: held at 0, as in the
# functional modes. scan_en is left free so that the chains' shift paths are
# timed and get hold repair; it is static while the clocks run at speed.
set_case_analysis 0 [get_ports test_mode]
set_false_path -from [get_ports scan_en]

# Scan inputs
# Timed in shift mode only, as in the functional constraints.
set_false_path -from [get_ports scan_in*]
