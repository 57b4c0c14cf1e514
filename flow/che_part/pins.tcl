# ---------------------------------------------------------------------------
# pins.tcl
# Partition pins on the spine-facing edge
# ---------------------------------------------------------------------------
# The master's north edge faces the spine: the south row is placed as drawn
# and the north row mirrored about the x axis. Pins are on M5 (IO_PLACER_V).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Pins of one interface above a stretch of the edge
proc pins_above {patterns from to} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region top:[format %.3f $from]-[format %.3f $to]
  return [llength $names]
}

# Interfaces, west to east
# RE data enters above the lanes, which take it after the descrambler in the
# port band. Control and test pins sit at the centre beside the clock, the
# residual floor and estimates above the covariance unit, and the combiner
# link above the profile SRAMs, which form the per-bin powers.
set re_count [pins_above {re_*} 0.0 [expr {0.42 * $die_width}]]
set control_count [pins_above {clk rst_sync cfg_* job_* bist_* scan_* test_mode} \
  [expr {0.42 * $die_width}] [expr {0.60 * $die_width}]]
set estimate_count [pins_above {est_* res_*} [expr {0.60 * $die_width}] [expr {0.82 * $die_width}]]
set link_count [pins_above {pow_* tap_*} [expr {0.82 * $die_width}] $die_width]

puts "pins: north edge, $re_count RE, $control_count control and test, $estimate_count estimate and residual, $link_count combiner"
