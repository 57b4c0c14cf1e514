# ---------------------------------------------------------------------------
# post_cts.tcl
# Timing repair once the clock tree stands
# ---------------------------------------------------------------------------
# The port budgets follow the tree's mean arrival, so the constraints are
# read again with the tree built. The flow constraints leave scan_en and
# test_mode free: shift paths along the chains get hold repair too.

source $::env(NEFTA_FLOW_DIR)/regions.tcl

# Constraints with the tree built
# The placed constraints hold scan_en by case analysis; that is lifted
# before the flow file is read.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(NEFTA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Parasitics, clock wires as M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Crosstalk buffering off (see route.tcl)
set_signoff_parts -noise_cures 0

# Tree before repair
puts "post_cts: tree before repair"
report_clock_latency -corner slow -include_internal_latency -digits 1
report_clock_skew -corner slow -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1

# Repair settings
# With the default settings the repair stopped at the worst end and left
# 1,449 ends missing, with the spine's rows 85% free. Near misses are
# closed as well, and area is cheap here. Kept in the database for the
# repairs after routing.
set reachable_ends  1
set area_per_period 20
set_opt_config -close_reachable $reachable_ends -area_per_period $area_per_period

# Repair
# New cells join the spine region they stand in before legalisation.
set existing [nefta_instance_names]
repair_timing_helper
puts "post_cts: [nefta_join_regions $existing] repair cells joined a spine region"
detailed_placement
check_placement -verbose

# Result
estimate_parasitics -placement
puts "post_cts: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
