# ---------------------------------------------------------------------------
# report_timing.tcl
# Placed timing of the top at the slow corner
# ---------------------------------------------------------------------------
# The partitions are timed by their views, so paths inside them are not
# in these figures.

set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(PART_VIEWS_DIR)/che_part_SS.lib
read_db $::env(TOP_ODB)
read_sdc constraints/nefta_che_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
report_worst_slack -max
report_worst_slack -min
report_tns

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -to [get_pins u_part*/*] -format end -group_path_count 5
report_checks -path_delay max -from [get_pins u_part*/*] -format end -group_path_count 5
report_checks -path_delay max -to [get_ports est_*] -format end -group_path_count 3
report_checks -path_delay max -from [get_ports re_*] -format end -group_path_count 3
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
