# ---------------------------------------------------------------------------
# che_part_ports.sdc
# Partition port drivers, loads and budgets
# ---------------------------------------------------------------------------
# Every partition port is registered on both sides: a spine register in the
# top and a register inside the partition. The top allows about 100 ps of wire
# and repeaters for each crossing. The budgets below count from the mean clock
# arrival at the partition's registers, as the top balances its tree to it.
#
#   input  -max 200 = 60 (spine register clock-to-output, SS)
#                   + 100 (top wire) + 40 (skew between the levels)
#   output -max 170 = 100 (top wire) + 30 (spine register setup, SS)
#                   + 40 (skew between the levels)
#   -min 0 on both: the fastest outside path is taken as no delay at all.
#
# The partition keeps 740.7 - 22 - 200 = 519 ps from an input to its first
# register, and 549 ps from its last register to an output.

set input_budget  200
set output_budget 170

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, configuration and jobs
set control_inputs [get_ports {rst_sync cfg_* job_valid job_phase* job_iter job_unit job_cdm job_ref job_first*}]
set_input_delay {*}$outside -max $input_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $output_budget [get_ports job_done]
set_output_delay {*}$outside -min 0 [get_ports job_done]

# RE stream
set re_inputs [get_ports {re_valid re_data* re_ref* re_sym}]
set_input_delay {*}$outside -max $input_budget $re_inputs
set_input_delay {*}$outside -min 0 $re_inputs

# Combiner link
set_output_delay {*}$outside -max $output_budget [get_ports {pow_*}]
set_output_delay {*}$outside -min 0 [get_ports {pow_*}]
set_input_delay {*}$outside -max $input_budget [get_ports {tap_*}]
set_input_delay {*}$outside -min 0 [get_ports {tap_*}]

# Residual floor
set_output_delay {*}$outside -max $output_budget [get_ports {res_valid res_power*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_power*}]
set_input_delay {*}$outside -max $input_budget [get_ports {res_floor*}]
set_input_delay {*}$outside -min 0 [get_ports {res_floor*}]

# Estimates
set_output_delay {*}$outside -max $output_budget [get_ports {est_*}]
set_output_delay {*}$outside -min 0 [get_ports {est_*}]

# Memory BIST
set_input_delay {*}$outside -max $input_budget [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $output_budget [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail*}]

# Scan chains
set_input_delay {*}$outside -max $input_budget [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
