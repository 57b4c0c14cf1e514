# ---------------------------------------------------------------------------
# eqcheck_synth.tcl
# Synthesis of one level with stages for eqcheck
# ---------------------------------------------------------------------------
# gatesyn tools/eqcheck_synth.tcl STAGES LEVEL NETLIST SDC FILES..   (run from the repository root)

# Stages folder
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]

# Synthesis with stages
# synth.tcl stays the one script of the flow. The stages guide eqcheck and
# leave the netlist as it was, which the caller checks byte for byte.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::stages
}

# Flow script
source tools/synth.tcl
