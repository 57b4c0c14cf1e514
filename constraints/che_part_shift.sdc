# ---------------------------------------------------------------------------
# che_part_shift.sdc
# Partition constraints, scan shift mode
# ---------------------------------------------------------------------------
# Read from the repository root.

# Test clock, 100 MHz
set clock_period 10000
source constraints/che_part_clocks.sdc

# Mode pins
# Shift mode: every scan flop takes its scan input, clock gates held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Ports
source constraints/che_part_ports.sdc
