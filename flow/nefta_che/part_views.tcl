# ---------------------------------------------------------------------------
# part_views.tcl
# Partition LEF and Liberty from its placed layout
# ---------------------------------------------------------------------------
# One corner a session: with several corners loaded, every view gets the
# slow clock-to-output, which hides hold at the top.

set platform $::env(PLATFORM_DIR)
set corner   $::env(PART_CORNER)
set out_dir  $::env(PART_ABSTRACT_DIR)
file mkdir $out_dir

# Libraries of this corner, every Vt the partition uses
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
# The SRAM has a typical view only.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(PART_ODB)

# Constraints without the clock's driving cell
# write_timing_model counts a driving cell into every arc, so
# set_driving_cell is made a no-op while the constraints load.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PART_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Parasitics and clocks
# Before the tree the clock is ideal; after it, propagated. The source
# latency is left out, as the top's tree supplies it.
source $platform/setRC.tcl
estimate_parasitics -placement
set stage [string index [file tail $::env(PART_ODB)] 0]
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Views
write_timing_model -library_name che_part_[string tolower $corner] -cell_name che_part \
  $out_dir/che_part_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/che_part.lef
}
