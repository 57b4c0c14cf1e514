# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched by location and clock
# ---------------------------------------------------------------------------
# Runs after the first global placement. Chain i runs from u_part7's
# scan_out[i] through a share of the top's clk flops, a lockup latch, a
# share of the aclk flops, to the scan_out[i] port. Each share is a band of
# the spine ordered east to west, since the chains start at the south-east
# partition and end at the west edge. SDFH has QN only, so each flop
# inverts what it passes on.

set block [ord::get_db_block]

# Chains, clock order and cells
set chain_count 8
set clock_order {clk aclk}
set lockup_master DLLx1_ASAP7_75t_R
set last_partition u_part7
set trace_depth 32

# Clock port behind a clock pin
# Follows the clock net up through clock gates (CLK pin) and buffers or
# inverters (their one input) to a port.
proc nefta_clock_port {iterm depth} {
  set net [$iterm getNet]
  for {set step 0} {$step < $depth} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Driver of a net: instance master name, or the port
proc nefta_driver_kind {net} {
  if {$net eq "NULL"} {
    return none
  }
  if {[llength [$net getBTerms]] > 0} {
    return port
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[[$pin getInst] getMaster] getName]
    }
  }
  return none
}

# Removes buffers, inverters and ties that now drive nothing
# Stops at any other cell, such as a partition.
proc nefta_remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|TIE|HB)} $master]} {
      return
    }
    set input [$inst findITerm A]
    set next "NULL"
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Output net of a flop, made if nothing reads it
proc nefta_output_net {inst pin_name} {
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $pin connect $net
  }
  return $net
}

# Scan flops by clock domain
set placed 0
foreach clock $clock_order {
  set domain($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  }
  set clock [nefta_clock_port [$inst findITerm CLK] $trace_depth]
  if {![info exists domain($clock)]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', not from $clock_order"
  }
  lassign [$inst getLocation] x y
  lappend domain($clock) [list $x $y $inst]
}
if {$placed == 0} {
  puts "scan_stitch: warning, no scan flop is placed; chains follow the netlist order"
}

# Bands: each domain cut by height into equal shares, each share east to west
proc nefta_bands {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set share [lsort -integer -decreasing -index 0 [lrange $flops $first $last]]
    lappend bands [lmap entry $share {lindex $entry 2}]
  }
  return $bands
}
foreach clock $clock_order {
  set bands($clock) [nefta_bands $domain($clock) $chain_count]
}

# Chain end
# A chain must not end on a register that samples a port or an
# asynchronous-reset flop (a synchroniser stage): the last flop is swapped
# with an earlier one until it samples neither.
proc nefta_safe_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set kind [nefta_driver_kind [[[lindex $flops $index] findITerm D] getNet]]
    if {$kind ne "port" && ![string match DFFASR* $kind]} {
      set last [expr {[llength $flops] - 1}]
      set chosen [lindex $flops $index]
      set flops [lreplace $flops $index $index [lindex $flops $last]]
      return [lreplace $flops $last $last $chosen]
    }
  }
  error "scan_stitch: no flop of the chain can end it"
}

# Stitching
set partition [$block findInst $last_partition]
if {$partition eq "NULL"} {
  error "scan_stitch: no instance $last_partition"
}
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [nefta_output_net $partition "scan_out\[$chain\]"]
  set previous_clock clk
  set last_flop ""
  set order {}
  foreach clock $clock_order {
    lappend order {*}[lindex $bands($clock) $chain]
  }
  set order [nefta_safe_end $order]
  set counts [dict create]
  foreach flop $order {
    set clock [nefta_clock_port [$flop findITerm CLK] $trace_depth]
    dict incr counts $clock
    # Lockup latch, open while the launching clock is low
    if {$clock ne $previous_clock && $last_flop ne ""} {
      set latch_name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $latch_name]
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      $latch setLocation {*}[$last_flop getLocation]
      $latch setPlacementStatus PLACED
      set previous [nefta_output_net $latch Q]
      incr latches
    }
    [$flop findITerm SI] connect $previous
    set previous [nefta_output_net $flop QN]
    set previous_clock $clock
    set last_flop $flop
  }

  # Port: its netlist driver (a tie or u_part7's pin) gives way to the chain
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    # The old net keeps the port's name; a netlist written with both would
    # join them again when read back, with two drivers on the port.
    if {[$old_net getName] eq [$scan_out getName]} {
      $old_net rename "scan_chain_${chain}_head"
    }
    nefta_remove_dead_drivers $old_net
  }
  $scan_out connect $previous
  puts "scan_stitch: chain $chain, [llength $order] flops ($counts)"
}
puts "scan_stitch: $latches lockup latches"
