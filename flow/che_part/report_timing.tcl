# ---------------------------------------------------------------------------
# report_timing.tcl
# Placed partition timing at the slow corner
# ---------------------------------------------------------------------------
# Read from the repository root. PART_MODE names the mode (func, mbist, shift).

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set mode $::env(PART_MODE)

# Slow libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library/fakeram_256x128.lib

# Placed partition
read_db $::env(PART_RESULTS)/3_place.odb
read_sdc constraints/che_part_$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Worst paths
puts "mode $mode, SS, placed, ideal clocks"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
