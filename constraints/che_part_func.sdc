# ---------------------------------------------------------------------------
# che_part_func.sdc
# Partition constraints, functional mode
# ---------------------------------------------------------------------------
# Read from the repository root.

# Core clock, 1.35 GHz
set clock_period 740.7
source constraints/che_part_clocks.sdc

# Mode pins
# Functional mode: scan shifting off, test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Ports
source constraints/che_part_ports.sdc
