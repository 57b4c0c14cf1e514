# ---------------------------------------------------------------------------
# nefta_che_mbist.sdc
# Top constraints, at-speed memory BIST mode
# ---------------------------------------------------------------------------
# Read from the repository root.

# Clocks
# Core clock 1.35 GHz, AXI4-Lite clock 675 MHz.
set clock_period 740.7
set axi_clock_period 1481.4
source constraints/nefta_che_clocks.sdc

# Mode pins
# Memory BIST runs on the functional clocks: scan shifting and bypass off.
# The BIST select itself is a register inside each partition and is held
# there by the partition's own mbist constraints.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Ports
source constraints/nefta_che_ports.sdc

# Scan chains outside shift
# scan_en is held at 0 here, so every scan flop takes its D input and no
# register captures data from a scan input. The chains run from scan_in
# through each partition's scan_in and scan_out pins in turn, so the paths
# into the partitions' scan_in pins are timed in shift mode only. The
# exception goes through the pins: at the top they are the block's input
# pins, in flat timing hierarchical pins, which -to does not take.
set_false_path -through [get_pins {u_part*/scan_in*}]
# scan_out carries the last flop of each chain, which the tester reads in
# shift mode only.
set_false_path -to [get_ports scan_out*]
