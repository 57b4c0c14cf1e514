# ---------------------------------------------------------------------------
# write_views.tcl
# Partition LEF and Liberty from the routed layout
# ---------------------------------------------------------------------------
# One corner a session: with several corners loaded, every view gets the
# slow clock-to-output, which hides hold at the top. Read from the
# repository root with PART_ODB, PART_SDC, PART_CORNER and PART_VIEWS.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(PART_CORNER)
set out_dir  $::env(PART_VIEWS)
file mkdir $out_dir

# Libraries of this corner, every Vt the partition uses
# The oldest release of each group is the one the flow reads.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $found 0]
  }
}
# The SRAM has a typical view only.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(PART_ODB)

# Constraints without the driving cells
# write_timing_model counts an input's driving cell into every arc of the
# view, the clock's too, so set_driving_cell is a no-op while they load.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PART_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Extracted wires and the built tree
# The source latency is left out: the top's tree supplies it.
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Views
write_timing_model -library_name che_part_$corner -cell_name che_part $out_dir/che_part_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/che_part.lef
}
