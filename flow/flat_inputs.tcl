# ---------------------------------------------------------------------------
# flat_inputs.tcl
# Netlist and estimated SPEF of a placed level
# ---------------------------------------------------------------------------
# Stands in for a level's final netlist and SPEF until that level is routed.
# The SPEF holds placement estimates, not extracted wires.

set platform $::env(FLOW_HOME)/platforms/asap7

# Slow libraries, for the estimates' pin loads
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# Placed level
read_db $::env(FLAT_INPUT_ODB)
write_verilog $::env(FLAT_INPUT_NETLIST)

# Estimated parasitics
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_INPUT_SPEF)
