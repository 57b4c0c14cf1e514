# ---------------------------------------------------------------------------
# write_netlist.tcl
# Verilog netlist of a placed or routed database
# ---------------------------------------------------------------------------

read_db $::env(GATE_ODB)
write_verilog $::env(GATE_NETLIST)
