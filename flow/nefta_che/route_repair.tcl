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

repair_routed_timing -rounds 3 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(NEFTA_RCX_RULES)]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
