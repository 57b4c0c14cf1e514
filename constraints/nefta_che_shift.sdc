# ---------------------------------------------------------------------------
# nefta_che_shift.sdc
# Top constraints, scan shift mode
# ---------------------------------------------------------------------------
# Read from the repository root.

# Clocks
# Both clock pins carry the 100 MHz test clock.
set clock_period 10000
set axi_clock_period 10000
source constraints/nefta_che_clocks.sdc

# Mode pins
# Shift mode: every scan flop takes its scan input, clock gates held open,
# and the reset synchronisers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Ports
source constraints/nefta_che_ports.sdc
