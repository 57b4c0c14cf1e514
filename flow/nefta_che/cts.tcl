# ---------------------------------------------------------------------------
# cts.tcl
# Common clock trunk, early branch and clock trees
# ---------------------------------------------------------------------------
# Runs ahead of the flow's tree step, which then only keeps these trees
# (-keep_tree). The partitions' insertion from their views puts the top's
# registers about 0.75 ns into the tree at SS, so the gates' enable
# registers and the aclk tree are moved by hand once the trees stand.

source $::env(NEFTA_FLOW_DIR)/geometry.tcl
source $::env(NEFTA_FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Settings
set trunk_step   $::env(NEFTA_TRUNK_STEP)
set trunk_master_name $::env(NEFTA_TRUNK_CELL)
set trunk_master [$db findMaster $trunk_master_name]
set max_skew     $::env(NEFTA_TREE_MAX_SKEW)
# Tree cells in SLVT: the partitions' pins set the whole tree's insertion,
# and with RVT cells they were reached 650 ps into it at SS.
set tree_cells   {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_cell    BUFx12f_ASAP7_75t_SL
# Delay cell of the enable chains, and the most cells of a chain or of the
# aclk root; hooks run inside a procedure, so procedures read them as globals
set ::nefta_delay_cell  BUFx4_ASAP7_75t_R
set ::nefta_delay_limit 24
# The aclk root's limit: with SLVT repeaters aclk took all 24 and stayed
# 33 ps short of clk's mean.
set ::nefta_aclk_limit 40
# The two trunks lie four rows apart, about the spine's middle.
set trunk_rows   {clk -2 aclk 2}

# Clock wires as M5, not the platform's 51 ohm/um estimate
set_wire_rc -clock -layer M5

proc nefta_um {value} {
  return [ord::microns_to_dbu $value]
}

# Cell placed at a point, in the spine region that holds the point
proc nefta_place {inst x y} {
  $inst setLocation [nefta_um $x] [nefta_um $y]
  $inst setPlacementStatus PLACED
  set group [nefta_region_group [nefta_um $x] [nefta_um $y]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
}

# Buffer driving a new net; the net takes the given loads
# Net and cell names differ: a parasitics file reads NAME:N as a pin of
# the cell NAME where both are called alike.
proc nefta_buffer {master name input loads x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  nefta_place $inst $x $y
  return $output
}

# Loads of a net (instance pins)
proc nefta_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "OUTPUT"} {
      lappend loads $pin
    }
  }
  return $loads
}

# Trunk kept as placed
# Left free, the tree builder moved every repeater of the trunk to the
# spine's centre, 1 um apart, and buffered the port's 480 um wire again with
# three cells of its own: 433 ps at the trunk's end at SS, against about
# 200 for the trunk as placed. The repeaters and the nets between them are
# kept; the trunk's last net is the root on which the tree is built.
proc nefta_keep_trunk {clock port_net segments} {
  set nets [list [$port_net getName]]
  set cells {}
  for {set index 0} {$index <= $segments} {incr index} {
    lappend cells ${clock}_trunk_$index
    if {$index < $segments} {
      lappend nets ${clock}_trunk_${index}_net
    }
  }
  set_dont_touch [get_cells $cells]
  set_dont_touch [get_nets $nets]
}

# Trunk
# Repeaters from the pin to the centre at most trunk_step apart, both clocks
# on the same x positions and the same cell, so that their insertion matches.
set centre_y [expr {($::spine_bottom + $::spine_top) / 2.0}]
set root {}
foreach {clock row_offset} $trunk_rows {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set box [$port getBBox]
  set pin_x [ord::dbu_to_microns [$box xMax]]
  set y [expr {$centre_y + $row_offset * $::row_height}]
  set loads [nefta_loads $port_net]
  # The first repeater stands in the west spine region: placed in the die
  # margin, the legaliser moved it 80 um east beside the second.
  set start_x [expr {max($pin_x, $::edge_margin) + 1.0}]
  set span [expr {$::spine_centre - $start_x}]
  set segments [expr {int(ceil($span / $trunk_step))}]
  set net $port_net
  for {set index 0} {$index <= $segments} {incr index} {
    set x [expr {$start_x + $index * $span / $segments}]
    set net [nefta_buffer $trunk_master ${clock}_trunk_$index $net {} $x $y]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  nefta_keep_trunk $clock $port_net $segments
  dict set root $clock [$net getName]
  puts [format "cts: %s trunk of %d repeaters from x = %.1f to %.1f um, %d loads at the root" \
    $clock [expr {$segments + 1}] $pin_x $::spine_centre [llength $loads]]
}

# Register behind a gate's enable
# SDFH has QN only, so an inverter or buffer may stand between the two.
proc nefta_enable_register {net} {
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Clock gates and their enable registers
set enable_pairs {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set register [nefta_enable_register [[$inst findITerm ENA] getNet]]
  if {$register eq ""} {
    puts "cts: warning, the enable of [$inst getName] comes from no register"
    continue
  }
  lappend enable_pairs $inst $register
}

# Trees, one per clock from its root, through the gates
set existing [nefta_instance_names]
clock_tree_synthesis -buf_list $tree_cells -root_buf $root_cell \
  -max_skew $max_skew -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival (ps) at a pin, and the mean over the registers of a clock
proc nefta_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc nefta_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# Delay chain ahead of some clock pins, one cell at a time, until the first
# pin's arrival reaches the target; returns the cells added.
proc nefta_delay_chain {pins name target} {
  set added 0
  while {$added < $::nefta_delay_limit && [nefta_arrival [lindex $pins 0]] < $target} {
    set names {}
    foreach pin $pins {
      lappend names [get_full_name [get_pins $pin]]
    }
    insert_buffer -buffer_cell $::nefta_delay_cell -load_pins [get_pins $names] \
      -buffer_name ${name}_$added -net_name ${name}_net_$added
    estimate_parasitics -placement
    incr added
  }
  return $added
}

# Early branch
# Each enable register is clocked from its gate's clock net through a delay
# chain, to the midpoint of the gate's and the registers' mean arrival: on
# the leaves it missed the gate's setup by 700 ps, at the gate the
# sequencer's path into it had 60 ps, so it takes half of each.
set clk_mean [nefta_mean_arrival clk]
foreach {gate register} $enable_pairs {
  set gate_pin [$gate findITerm CLK]
  set register_pin [$register findITerm CLK]
  $register_pin disconnect
  $register_pin connect [$gate_pin getNet]
  estimate_parasitics -placement
  set gate_name "[$gate getName]/CLK"
  set register_name "[$register getName]/CLK"
  set target [expr {([nefta_arrival $gate_name] + $clk_mean) / 2.0}]
  regsub -all {[^A-Za-z0-9_]+} [$register getName] _ chain_name
  set cells [nefta_delay_chain [list $register_name] ${chain_name}early $target]
  puts [format "cts: %s at %.1f ps, gate at %.1f ps, clk registers at %.1f ps, %d delay cells" \
    [$register getName] [nefta_arrival $register_name] [nefta_arrival $gate_name] $clk_mean $cells]
}

# aclk root
# The builder balances each clock on its own, and aclk, with no block
# insertion to meet, came 350 ps early. Repeaters ahead of its tree bring
# its registers' mean arrival to clk's, less half a repeater, for the
# synchronous crossings.
set clk_mean [nefta_mean_arrival clk]
# The tree builder may have replaced the trunk's last net: then the port's.
set aclk_root [$block findNet [dict get $root aclk]]
if {$aclk_root eq "NULL"} {
  set aclk_root [[$block findBTerm aclk] getNet]
}
set aclk_loads {}
foreach pin [$aclk_root getITerms] {
  if {[$pin getIoType] ne "OUTPUT"} {
    lappend aclk_loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
}
set added 0
set step 30.0
while {$added < $::nefta_aclk_limit && [nefta_mean_arrival aclk] < $clk_mean - $step / 2.0} {
  set before [nefta_mean_arrival aclk]
  insert_buffer -buffer_cell $trunk_master_name -load_pins [get_pins $aclk_loads] \
    -buffer_name aclk_match_$added -net_name aclk_match_net_$added
  estimate_parasitics -placement
  set step [expr {max(10.0, [nefta_mean_arrival aclk] - $before)}]
  incr added
}
puts [format "cts: mean arrival clk %.1f ps, aclk %.1f ps, %d matching repeaters on aclk" \
  $clk_mean [nefta_mean_arrival aclk] $added]

# Tree cells join the region that holds them
set joined [nefta_join_regions $existing]
puts "cts: [expr {[llength [$block getInsts]] - [dict size $existing]}] tree cells added, $joined of them joined a spine region"

# The flow's own call keeps these trees.
set ::env(CTS_ARGS) -keep_tree
