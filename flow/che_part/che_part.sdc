# ---------------------------------------------------------------------------
# che_part.sdc
# Flow constraints, functional clock with scan pins free
# ---------------------------------------------------------------------------
# Read from the repository root. Sign-off holds scan_en and test_mode by case
# analysis in each mode; the flow leaves them free, so that shift paths are
# timed and get hold repair as well.

# Core clock, 1.35 GHz
set clock_period 740.7
source constraints/che_part_clocks.sdc

# Ports
source constraints/che_part_ports.sdc

# Test pins
set_input_delay {*}$outside -max $input_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# Extra setup margin where flat timing reads worse than the partition alone
source flow/che_part/flat_margin.sdc
