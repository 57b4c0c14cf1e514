# ---------------------------------------------------------------------------
# leakage.tcl
# Leakage recovery on the routed partition: threshold swaps up the ladder
# ---------------------------------------------------------------------------
# Sourced by eco.tcl after its setup and hold repair, with the routed
# layout, its parasitics and the functional constraints loaded.
#
# Each cell of the ladder SLVT -> LVT -> RVT has the same LEF geometry;
# only the implant layers differ. A swap moves no cell and no wire, so the
# routed wires stay valid and the extracted parasitics stay those of the
# layout. At SS, 100 C, an SLVT cell leaks about 6.4 times its LVT twin
# and 47 times its RVT twin (BUFx2: 305, 47 and 6.5 nW): the SLVT cells
# that synthesis and repair left off the critical paths carry most of the
# partition's leakage, which runs in every window of the power ratios.
#
# Kept out: clock-tree cells (their insertion is balanced against the
# top's tree), cells marked dont_touch, and cells whose swap leaves less
# than the kept setup slack on any of their pins.

# Cells with at least this setup slack on every pin are swapped in one
# batch, in ps. A step up the ladder slows a cell by at most about 25%
# (NAND2x1 at SS: SLVT to LVT +18%, LVT to RVT +24%) and leaves its wires
# as they are. A path with 200 ps of slack has at most about 540 ps of
# delay, so a batch that slows all its cells still leaves it about 65 ps.
# Cells between the kept slack and this figure are swapped one at a time,
# each timed.
set ::leakage_bulk_slack 200.0

# Threshold ladder, lowest first, as cell name suffixes
set ::leakage_ladder {SL L R}

# The same cell one step up the ladder, or "" at the top
proc leakage_next_cell {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set step [lsearch -exact $::leakage_ladder $vt]
  if {$step < 0 || $step == [llength $::leakage_ladder] - 1} {
    return ""
  }
  set next "$base[lindex $::leakage_ladder [expr {$step + 1}]]"
  if {[llength [get_lib_cells -quiet $next]] == 0} {
    return ""
  }
  # dont_use keeps synthesis and repair off some cell kinds; the scan
  # flops and small inverters of those kinds that the flow put in may take
  # their own twin.
  foreach pattern $::leakage_dont_use {
    if {[string match $pattern $next] && ![string match $pattern $master_name]} {
      return ""
    }
  }
  return $next
}

# Worst setup slack over an instance's pins, in ps (1e9 when untimed)
proc leakage_cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# True when the instance drives or is clocked by no clock-tree net
proc leakage_is_candidate {inst} {
  if {[$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# One step up the ladder for every candidate cell that keeps keep_ps of
# setup slack; returns the number of swaps
proc leakage_step {block keep_ps} {
  set bulk {}
  set fine {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set next [leakage_next_cell [$master getName]]
    if {$next eq "" || ![leakage_is_candidate $inst]} {
      continue
    }
    set name [$inst getName]
    set slack [leakage_cell_slack $name]
    if {$slack >= $::leakage_bulk_slack} {
      lappend bulk [list $name [$master getName] $next]
    } elseif {$slack >= $keep_ps} {
      lappend fine [list $name [$master getName] $next $slack]
    }
  }

  # Batch of cells far from any critical path. replace_cell warns
  # (LPN-0157) at each twin of a dont_use kind; the warning is muted here.
  suppress_message LPN 157
  foreach entry $bulk {
    lassign $entry name original next
    replace_cell $name $next
  }
  set swapped [llength $bulk]

  # Cells nearer the critical paths, most slack first, each timed
  set reverted 0
  foreach entry [lsort -real -decreasing -index 3 $fine] {
    lassign $entry name original next
    replace_cell $name $next
    if {[leakage_cell_slack $name] < $keep_ps} {
      replace_cell $name $original
      incr reverted
    } else {
      incr swapped
    }
  }
  unsuppress_message LPN 157
  puts [format "leakage: %d cells in batch, %d timed, %d timed swaps taken back" \
    [llength $bulk] [llength $fine] $reverted]
  return $swapped
}

# Threshold share of the standard cells, as printed figures
proc leakage_vt_count {block label} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  puts [format "leakage: %s: SLVT %d, LVT %d, RVT %d cells" $label \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R]]
}

# Every step of the ladder, each once over the whole partition
proc recover_leakage {block keep_ps dont_use} {
  set ::leakage_dont_use $dont_use
  leakage_vt_count $block "before recovery"
  for {set step 1} {$step < [llength $::leakage_ladder]} {incr step} {
    set swapped [leakage_step $block $keep_ps]
    puts "leakage: step $step, $swapped cells one threshold up"
  }
  leakage_vt_count $block "after recovery"
}
