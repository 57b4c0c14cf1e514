# ---------------------------------------------------------------------------
# eqcheck_netlist.tcl
# Netlist of a placed or routed database for eqcheck
# ---------------------------------------------------------------------------

read_db $::env(EQCHECK_ODB)

# Netlist as laid out
write_verilog $::env(EQCHECK_NETLIST)

# Copy without the scan outputs
# The stitched chains drive these ports, while the RTL ties them low.
set block [ord::get_db_block]
foreach pattern $::env(EQCHECK_REMOVE_PORTS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      # The flow marks port nets dont_touch, which blocks the disconnect.
      set net [$port getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
      $port disconnect
      odb::dbBTerm_destroy $port
    }
  }
}

# Taps and fill carry no logic and have no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $::env(EQCHECK_PHYSICAL) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(EQCHECK_COPY)
