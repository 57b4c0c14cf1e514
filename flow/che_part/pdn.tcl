# ---------------------------------------------------------------------------
# pdn.tcl
# Partition power grid, M1/M2 rails to M6 pins
# ---------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# M6 straps are the block pins: the top reaches them from M7.
define_pdn_grid -name partition -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M5 crosses the SRAMs, whose supply pins are horizontal M4 bars, and feeds
# them through the macro grid below. Most of the drop lies in the via stacks
# from the M2 rails up to M5, and in the rails between them: the worst cells
# are clock buffers and clock gates. A 2.7 um pitch halves the rail between
# stacks, and wider straps take more cuts in each stack. By the flow's own
# drop analysis on one placed layout, the worst drop was 7.0 mV with
# 0.12 um straps at 5.4 um, 3.5 mV at 2.7 um, 2.3 mV with 0.216 um straps
# and 1.7 mV with 0.312 um. The 0.312 um straps left global routing with
# overflow on 23 M3 edges, under the stacks; 0.216 um left one.
add_pdn_stripe -grid partition -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Vias
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# SRAM grid
# Upright SRAMs are placed R0 or MY only.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
