# ---------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one level
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl LEVEL NETLIST SDC FILES..   (run from the repository root)

set level   [lindex $argv 0]
set netlist [lindex $argv 1]
set sdc     [lindex $argv 2]
set sources [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM

# Threads
set_thread_count 4

# Libraries
# Slow corner only. RVT comes first: it sets the units and gives the flops and
# clock buffers. LVT and SLVT serve the late paths, SLVT at most 28% of cells.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $library/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $library/fakeram_256x128.lib

# Barred cells
# DFFHQx4 and DFFLQx4 have no scan twin, so the flop swap after the floorplan
# could not replace them. Scan flops come in only by that swap. The thin
# cells are barred by the platform to ease congestion.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written
# The sign-off RTL check pairs registers by name, so constant, equal and
# complementary registers stay as they are.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
# At the top the partition is a black box, hardened on its own.
set boxes {}
if {$level eq "nefta_che"} {
  set boxes {-blackbox che_part}
}
read_rtl -top $level -unit_per_file {*}$boxes {*}$sources
link_design $level

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Synthesis
synthesize -effort medium

# Results
report_design_area
report_cell_usage -flat
report_checks -path_count 5
write_netlist $netlist
