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

# Reset in shift mode
# The tester holds rst_n steady while it shifts, and the test_mode bypass
# takes it past the synchronisers to the registers' reset logic. That path
# is bounded to one test clock period. The bound to the synchronisers, from
# the ports file, names both ends and stays the tighter one.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# Same reason: rst_n stays asynchronous here, with no hold relation.
set_false_path -hold -from [get_ports rst_n]
