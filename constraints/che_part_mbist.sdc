# ---------------------------------------------------------------------------
# che_part_mbist.sdc
# Partition constraints, at-speed memory BIST mode
# ---------------------------------------------------------------------------
# Read from the repository root.

# Core clock, 1.35 GHz
set clock_period 740.7
source constraints/che_part_clocks.sdc

# Mode pins
# Memory BIST runs on the functional clock: scan shifting and test bypasses off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST select
set bist_select_output [get_pins -hierarchical *u_bist*bist_sel*/QN]
# The select is a register in the BIST engine (u_bist) with no port, so its
# value is held on the flop's output pin, found above by query. ASAP7 flops
# drive QN only, which carries 0 while the select is 1. Every SRAM then takes
# the BIST address, data and enables, and those paths are timed at speed.
set_case_analysis 0 $bist_select_output

# Ports
source constraints/che_part_ports.sdc
