# ---------------------------------------------------------------------------
# pdn.tcl
# Top power grid: spine rails, M7 straps, M8/M9 bump mesh
# ---------------------------------------------------------------------------
# Strap widths and pitches come from the early drop analysis of this grid
# (early_ir.tcl); its run record gives the figures behind them.

source $::env(NEFTA_FLOW_DIR)/geometry.tcl

# Strap settings (um)
# M7 straps cross every partition and meet its M6 supply pins.
set m7_width   0.544
set m7_spacing 0.544
set m7_pitch   $::env(PDN_M7_PITCH)
# M8 mesh; widths of 1.0 um and more need 1.0 um of spacing.
set m8_width   $::env(PDN_M8_WIDTH)
set m8_spacing 1.0
set m8_pitch   $::env(PDN_M8_PITCH)
# M9 mesh in VDD/VSS pairs, one of them centred under each bump column,
# so that every 16 um landing covers one strap of its own net.
set m9_width   $::env(PDN_M9_WIDTH)
set m9_spacing 1.0
set m9_pitch   [expr {$::bump_pitch / $::env(PDN_M9_PAIRS_PER_BUMP)}]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and top grid
# The partitions obstruct M1-M6, so the rails and the M5/M6 straps stay in
# the spine; M7 to M9 run over the whole die.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Offsets count from the core's lower left corner.
set m9_pair_offset [expr {$::bump_x0 - $::edge_margin - ($m9_width + $m9_spacing) / 2.0}]
while {$m9_pair_offset >= $m9_pitch} {
  set m9_pair_offset [expr {$m9_pair_offset - $m9_pitch}]
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing \
  -pitch $m8_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_pair_offset -extend_to_boundary -starts_with POWER

# Vias
# pdngen's default V6 and V8 arrays break the cut spacing rules, so the
# cut pitch is given; V7 gets the same 0.078 um (0.032 cut + 0.046 space).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
# Each partition's M6 pins are joined from the M7 straps that cross it.
define_pdn_grid -name partitions -macro -cells che_part -voltage_domains CORE \
  -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
