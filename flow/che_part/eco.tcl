# ---------------------------------------------------------------------------
# eco.tcl
# Setup repair on the routed partition
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make run) of its own variant, from the
# repository root. ECO_INPUT is the results folder of the routed and
# finished layout; the repaired layout goes to this variant's 5_route.odb,
# and the flow's finish stages take it from there.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_dont_use $::env(DONT_USE_CELLS)

set input $::env(ECO_INPUT)
set reports $::env(REPORTS_DIR)

# Setup slack to reach at the slow corner, in ps
# Sizing changes wires only where cells grow; the margin covers the
# rerouted nets and the new extraction. With 8 ps, one run reached 7.9 ps
# after sizing and -4.2 ps once routed and extracted.
set setup_margin 20

# Setup slack that a leakage swap leaves on every pin of its cell, in ps
# Flat timing of the whole hierarchy reads the partition's paths about
# 16 ps worse than the partition alone (the top's clock tree on the
# partition's pins), so a swapped path keeps 40 ps here, and the paths
# nearest the worst stay as the repair left them.
set leakage_keep 40

# Hold slack below which the fast corner gets hold repair, in ps
# The routed layout holds 7.5 ps; repair only what the sizing breaks.
set hold_floor 2

# Modes repaired, in this order
# The sign-off modes, not the flow's SDC: with scan_en free, some cells
# time on other arcs, and one path read 10 ps better than in func mode.
# mbist adds one case analysis to func, so its SDC is read on top.
set modes {func mbist}

# Routed layout and its parasitics at each corner
read_db $input/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input/6_final.spef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/che_part_[lindex $modes 0].sdc
source $::env(CHE_FLOW_DIR)/flat_margin.sdc
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "eco: $label"
  foreach corner $::env(CORNERS) {
    puts "eco: $corner setup [format %.1f [worst_slack -max -corner $corner]] ps"
    puts "eco: $corner hold [format %.1f [worst_slack -min -corner $corner]] ps"
  }
  report_tns
}

eco_report "routed layout"

set block [ord::get_db_block]

# Masters and placement before the repair
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Fillers out, incremental global routing opened
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Repair in each mode
set fast [lindex $::env(CORNERS) end]
foreach mode $modes {
  read_sdc constraints/che_part_$mode.sdc
  source $::env(CHE_FLOW_DIR)/flat_margin.sdc
  set_propagated_clock [all_clocks]
  eco_report "$mode, before repair"

  # Setup repair by sizing and threshold swap
  # The clock tree and the logic stay; no buffers.
  repair_timing -setup -setup_margin $setup_margin -sequence "size,vt_swap" -verbose
  eco_report "$mode, after sizing"

  # Hold repair at the fast corner, only where the sizing broke it
  if {[worst_slack -min -corner $fast] < $hold_floor} {
    repair_timing -hold -hold_margin $hold_floor -hold_missed_only -verbose
    eco_report "$mode, after hold repair"
  }
}

# Leakage recovery with the functional constraints, then setup repair
# again in each mode for what the swaps took (leakage.tcl)
# read_sdc adds to what is loaded: the mbist SDC's case analysis on the
# BIST select register is lifted first, or the swaps would not see the
# functional paths from that register.
source $::env(CHE_FLOW_DIR)/leakage.tcl
unset_case_analysis [get_pins -hierarchical *u_bist*bist_sel*/QN]
read_sdc constraints/che_part_[lindex $modes 0].sdc
source $::env(CHE_FLOW_DIR)/flat_margin.sdc
set_propagated_clock [all_clocks]
recover_leakage $block $leakage_keep $::env(DONT_USE_CELLS)
foreach mode $modes {
  read_sdc constraints/che_part_$mode.sdc
  source $::env(CHE_FLOW_DIR)/flat_margin.sdc
  set_propagated_clock [all_clocks]
  eco_report "$mode, after leakage recovery"
  repair_timing -setup -setup_margin $setup_margin -sequence "size,vt_swap" -verbose
  eco_report "$mode, after repair of the recovery"
}

# Strong clock buffers away from the SRAMs' row ends (edge_buffers.tcl)
# They move before legalisation and count as changed cells, so that
# their nets are routed again.
source $::env(CHE_FLOW_DIR)/edge_buffers.tcl
set edge_insts [edge_buffer_moves $block $edge_clearance $edge_halo $edge_masters \
                  $edge_search_rows $edge_search_x]
puts "eco: [llength $edge_insts] strong clock buffers moved from SRAM row ends"

# Changed and new cells
# A threshold swap keeps the cell's geometry: its wires stay, so it is
# not counted here.
proc eco_base_cell {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}
set changed {}
set changed_names [dict create]
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq $master_name} {
    continue
  }
  if {[dict exists $masters $name] && [eco_base_cell [dict get $masters $name]] eq [eco_base_cell $master_name]} {
    incr vt_swaps
    continue
  }
  lappend changed $inst
  dict set changed_names $name 1
}
foreach inst $edge_insts {
  if {![dict exists $changed_names [$inst getName]]} {
    lappend changed $inst
    dict set changed_names [$inst getName] 1
  }
}
puts "eco: [llength $changed] cells changed, new or moved, $vt_swaps threshold swaps in place"

# Legal placement, unchanged cells locked
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
edge_buffer_check $block $edge_insts $edge_clearance $edge_halo

# Wires of the nets on changed cells
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Incremental global routing, then detailed routing
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets after detailed routing"
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations"
if {$violations > 0} {
  error "eco: detailed routing left $violations violations"
}

# Fill and supply connections
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Figures on the extracted layout
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
eco_report "after routing, extracted wires"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
