# ---------------------------------------------------------------------------
# nefta_che_clocks.sdc
# Top clocks, uncertainty and derates
# ---------------------------------------------------------------------------
# Times in ps, capacitance in fF. The mode file sets clock_period and
# axi_clock_period first.

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# Divided from the core clock's source outside the block and edge-aligned with
# every other clk edge, so both are timed together: no clock groups and no
# false paths between them.
create_clock -name aclk -period $axi_clock_period [get_ports aclk]
set_clock_uncertainty -setup 22 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs inside the partitions have a typical view only: twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
