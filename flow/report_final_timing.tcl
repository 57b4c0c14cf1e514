# ---------------------------------------------------------------------------
# report_final_timing.tcl
# Routed timing of one level, mode and corner
# ---------------------------------------------------------------------------
# Read from the repository root. FINAL_ODB and FINAL_SPEF give the routed
# database and its extracted parasitics, FINAL_SDC the mode's constraints,
# FINAL_CORNER SS or FF, FINAL_LIBS the macros' Liberty files.

set platform $::env(FLOW_HOME)/platforms/asap7
set library $platform/lib/NLDM
set corner $::env(FINAL_CORNER)

# A missing input stops the report, so the slack check finds no figure
foreach name {FINAL_ODB FINAL_SPEF FINAL_SDC} {
  if {![file exists $::env($name)]} {
    puts "ERROR: $name $::env($name) does not exist"
    exit 1
  }
}

# Standard cells of the corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Macros
foreach lib $::env(FINAL_LIBS) {
  read_liberty $lib
}

# Routed layout and parasitics
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# Port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)
set_propagated_clock [all_clocks]

# Worst paths
puts "[file tail $::env(FINAL_SDC)], $corner, routed, propagated clocks, extracted parasitics"
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -violators
