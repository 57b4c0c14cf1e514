# ---------------------------------------------------------------------------
# power_report.tcl
# Standard-cell power of each window at SS
# ---------------------------------------------------------------------------
# Read from the repository root. POWER_DESIGN is che_part or nefta_che, and
# POWER_SAIF_PREFIX_N.saif holds window N. For the top, POWER_PART_VIEW is
# the partition's Liberty view: a macro, so its instances fall outside the
# standard-cell sum.

set platform $::env(FLOW_HOME)/platforms/asap7
set design   $::env(POWER_DESIGN)
set scope    $::env(POWER_SCOPE)
set out_file $::env(POWER_OUT)

# Pins with activity from the simulation, against all cell pins; below this
# share the window is refused.
set min_annotated 0.95

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {POWER_NETLIST POWER_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read $::env($name)"
  }
}
# Windows in order
set saif_files {}
foreach saif [glob -nocomplain $::env(POWER_SAIF_PREFIX)_*.saif] {
  regexp {_(\d+)\.saif$} $saif match index
  lappend saif_files [list $index $saif]
}
if {![llength $saif_files]} {
  fail "no window files $::env(POWER_SAIF_PREFIX)_*.saif"
}
set saif_files [lmap entry [lsort -integer -index 0 $saif_files] {lindex $entry 1}]

# Slow libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {[info exists ::env(POWER_PART_VIEW)] && $::env(POWER_PART_VIEW) ne ""} {
  if {![file readable $::env(POWER_PART_VIEW)]} {
    fail "POWER_PART_VIEW: cannot read $::env(POWER_PART_VIEW)"
  }
  read_liberty $::env(POWER_PART_VIEW)
}

# Design, clocks, parasitics
read_verilog $::env(POWER_NETLIST)
link_design $design
read_sdc constraints/${design}_func.sdc
read_spef $::env(POWER_SPEF)

# Clocks removed
# With a clock defined, every pin of its network is priced at the clock's
# full rate whatever the window's activity, so a branch stopped by a clock
# gate (the whole partition when idle) would count as running.
delete_clock [all_clocks]

# Windows
set out [open $out_file w]
puts $out [join {window annotated internal_mw switching_mw leakage_mw total_mw} "\t"]
set window 0
foreach saif $saif_files {
  read_saif -scope $scope $saif
  set text [with_output_to_variable report {report_activity_annotation}]
  puts $report
  set annotated 0
  set unannotated 0
  regexp {(?i)saif\s+(\d+)} $report match annotated
  regexp {(?i)unannotated\s+(\d+)} $report match unannotated
  set share [expr {double($annotated) / max(1, $annotated + $unannotated)}]
  if {$share < $min_annotated} {
    fail "window $window: [format %.1f [expr {100 * $share}]]% of pins annotated from $saif"
  }

  # Standard cells: all groups but macros and pads, in watts
  set text [with_output_to_variable json {report_power -format json -digits 6}]
  set values {}
  foreach component {internal switching leakage total} {
    set sum 0.0
    foreach {group sign} {Total 1 Macro -1 Pad -1} {
      set pattern [format {"%s": \{[^\}]*"%s": ([-0-9.e+]+)} $group $component]
      if {![regexp $pattern $json match value]} {
        fail "no $group $component power in the report"
      }
      set sum [expr {$sum + $sign * $value}]
    }
    lappend values $sum
  }
  lassign $values internal switching leakage total
  set row [list $window [format %.4f $share]]
  foreach value [list $internal $switching $leakage $total] {
    lappend row [format %.4f [expr {$value * 1e3}]]
  }
  puts $out [join $row "\t"]
  puts "window $window: [format %.3f [expr {$total * 1e3}]] mW standard cells"
  incr window
}
close $out
puts "POWER DONE $out_file"
