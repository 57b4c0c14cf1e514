# ---------------------------------------------------------------------------
# scan_replace.tcl
# Plain flops to ASAP7 scan flops
# ---------------------------------------------------------------------------
# Each DFFHQNx1..3 becomes the SDFHx1..3 of the same Vt, with SE on scan_en.
# The masters differ in pins, so swapMaster refuses them: each flop is made
# anew under its own name. SI stays open until the chains are stitched.

source $::env(CHE_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Flops to replace
set flops {}
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    lappend flops $inst
  }
}

# Replacement
set replaced 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

puts "scan_replace: $replaced flops replaced by scan flops"
