# ---------------------------------------------------------------------------
# nefta_che_ports.sdc
# Top port drivers, loads and budgets
# ---------------------------------------------------------------------------
# Budgets are the specification's, outside the block, counted from the mean
# clock arrival at the registers.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival aclk]

# North edge: RE stream and re-read requests
set re_inputs [get_ports {re_valid re_data* re_tag* re_req_ready}]
set re_outputs [get_ports {re_ready re_req_valid re_req_pair re_req_symbol* re_req_cdm re_req_first* re_req_stride* re_req_count* re_req_tag*}]
set_input_delay {*}$core_outside -max 330 $re_inputs
set_input_delay {*}$core_outside -min 0 $re_inputs
set_output_delay {*}$core_outside -max 300 $re_outputs
set_output_delay {*}$core_outside -min 0 $re_outputs

# South edge: estimates
set_output_delay {*}$core_outside -max 370 [get_ports {est_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {est_*}]

# West edge: AXI4-Lite on aclk
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* axi_irq}]
set_input_delay {*}$axi_outside -max 600 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 600 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# West edge: scan chains
# The tester's own budget, a fifth of the clock period each way.
set scan_budget [expr {0.2 * $clock_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]

# West edge: reset
# rst_n is asynchronous at the pin and enters the two reset synchronisers,
# which assert at once and release on their own clock. Its wire to them is
# bounded to one core clock period, so that both domains see the assertion
# within one cycle of each other. The bound ends at the synchronisers: in
# shift mode the test_mode bypass carries rst_n on to the registers, and
# the shift constraints time that path from the tester.
set reset_synchronisers [get_cells {u_sync_*}]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronisers
# Same reason as above: no hold relation between rst_n and either clock
# at the synchronisers.
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronisers
