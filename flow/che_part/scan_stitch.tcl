# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Eight scan chains stitched by location
# ---------------------------------------------------------------------------
# Runs after the first global placement. Flops are ordered in a serpentine
# over horizontal bands and cut into eight chains of nearly equal length.
# SDFH has QN only, so each flop inverts what it passes on.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains and band height
set chain_count 8
set band_height [expr {round(10.8 * $dbu)}]

# Scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if {$band % 2} {
      set key [expr {-$x}]
    } else {
      set key $x
    }
    lappend flops [list $band $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Port net, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] _} $name]_net]
    $port connect $net
  }
  return $net
}

# Output net of a flop, made if nothing reads it
proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $pin connect $net
  }
  return $net
}

# Tie cell that drives nothing any more
proc remove_unread_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set pins [$net getITerms]
  if {[llength $pins] != 1} {
    return
  }
  set tie [[lindex $pins 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Stitching
# scan_out ports were tied low in the netlist: they leave the tie cell first.
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set previous [port_net "scan_in\[$chain\]"]
  for {set index $first} {$index <= $last} {incr index} {
    set flop [lindex $flops $index 2]
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unread_tie $tied
  puts "scan_stitch: chain $chain, [expr {$last - $first + 1}] flops"
}
