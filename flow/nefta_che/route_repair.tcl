# ---------------------------------------------------------------------------
# route_repair.tcl
# Timing repair on the extracted routed top
# ---------------------------------------------------------------------------
# Runs after detailed routing. The tree and the repairs before it were
# timed on estimates; input ports whose registers sit late in the tree
# missed hold at sign-off by up to 50 ps on extracted wires. Each round
# repairs, routes the changed nets again and extracts.

# Hold margin in ps, as in the flow's earlier repairs
set hold_margin $::env(NEFTA_ROUTE_HOLD_MARGIN)

# Port budgets against the routed tree
# The stages after the tree keep the reference register that the tree
# step chose on estimates; on the routed tree it stood 14 ps off the mean
# that sign-off takes, and the RE inputs were padded for hold by that
# much too little or too much. The flow constraints are read again on
# extracted wires, as post_cts.tcl reads them after the tree.
extract_parasitics -ext_model_file $::env(NEFTA_RCX_RULES) -exact
set ::clock_tree_built 1
source $::env(NEFTA_FLOW_SDC)
set_propagated_clock [all_clocks]

# Every net priced exactly: by default the repair prices only nets near
# the worst slack exactly, and the RE port lines were among the others.
repair_routed_timing -rounds 5 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(NEFTA_RCX_RULES) -exact]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
