# ---------------------------------------------------------------------------
# scan_replace.tcl
# Top flops to ASAP7 scan flops
# ---------------------------------------------------------------------------
# Runs after the floorplan, before the grid. Each DFFHQNx1..3 becomes the
# SDFHx1..3 of the same Vt, with SE on scan_en. The masters differ in pins,
# so swapMaster refuses them: each flop is made anew under its own name.
# Flops with an asynchronous reset (the reset synchronisers) have no scan
# twin and stay off the chains. SI stays open until scan_stitch.tcl.

# Scan twin of a plain flop, or empty
proc nefta_scan_twin {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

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
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[nefta_scan_twin [$master getName]] ne ""} {
    lappend flops $inst
  } elseif {[$master isSequential]} {
    incr kept
  }
}

# Replacement
set replaced 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [nefta_scan_twin [[$inst getMaster] getName]]]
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

puts "scan_replace: $replaced flops replaced by scan flops, $kept other sequential cells kept"
