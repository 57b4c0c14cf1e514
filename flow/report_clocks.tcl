# ---------------------------------------------------------------------------
# report_clocks.tcl
# Clock insertion delay and skew per clock, one corner
# ---------------------------------------------------------------------------
# laypnr -exit flow/report_clocks.tcl, from the repository root, with:
#   CLOCK_DB      database with a built tree
#   CLOCK_SDC     constraints of the level
#   CLOCK_CORNER  SS, TT or FF (default SS)
#   CLOCK_LIBS    macro and block Liberty files; {corner} becomes the corner
#   CLOCK_REPORT  report file (default: standard output only)
# Exits 1 on a missing input, or on a clock that reaches no register.

proc fail {message} {
  puts stderr "report_clocks: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set database [setting CLOCK_DB]
set constraints [setting CLOCK_SDC]
set corner [setting CLOCK_CORNER SS]
set extra_libs [string map [list "{corner}" $corner] [setting CLOCK_LIBS none]]

foreach file [list $database $constraints] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Standard cells of this corner, every Vt
# The oldest release of each group is the one the flow reads.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      fail "no $group $vt library at corner $corner"
    }
    read_liberty [lindex $found 0]
  }
}
if {$extra_libs ne "none"} {
  foreach file $extra_libs {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    read_liberty $file
  }
}

# Layout and constraints
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Parasitics
# Routed nets are extracted; a placed tree is timed on estimates.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set wires extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires estimated
}

# Clock sink latency, late arrival of the active edge, in ps
proc sink_latencies {clock edge} {
  set found {}
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_$edge]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      lappend found [list $arrival [$master isBlock] [get_full_name $pin]]
    }
  }
  return $found
}

# Report
set lines {}
lappend lines [format "Clock insertion delay and skew, corner %s, %s wires, %s" $corner $wires [file tail $database]]
lappend lines [format "%-8s %-5s %7s %9s %9s %9s %8s   %s" clock edge sinks "min ps" "mean ps" "max ps" "skew ps" "latest sink"]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set sinks 0
  foreach edge {rise fall} {
    set registers [lsearch -all -inline -index 1 [sink_latencies $clock $edge] 0]
    set macros [lsearch -all -inline -index 1 [sink_latencies $clock $edge] 1]
    foreach {kind group} [list registers $registers macros $macros] {
      if {[llength $group] == 0} {
        continue
      }
      set sorted [lsort -real -index 0 $group]
      set low [lindex $sorted 0 0]
      set high [lindex $sorted end 0]
      set total 0.0
      foreach item $group {
        set total [expr {$total + [lindex $item 0]}]
      }
      set mean [expr {$total / [llength $group]}]
      lappend lines [format "%-8s %-5s %7d %9.1f %9.1f %9.1f %8.1f   %s (%s)" \
        $name $edge [llength $group] $low $mean $high [expr {$high - $low}] [lindex $sorted end 2] $kind]
      incr sinks [llength $group]
    }
  }
  if {$sinks == 0} {
    fail "clock $name reaches no register"
  }
}

set text [join $lines \n]
puts $text
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set channel [open $::env(CLOCK_REPORT) w]
  puts $channel $text
  close $channel
}
