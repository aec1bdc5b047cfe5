# Engine constraints, functional mode

# Clock
create_clock -name core_clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Mode
# Functional mode holds scan off, and the shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]
# scan_mode selects the synchronizer's bypass, which functional use never takes.
set_case_analysis 0 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory macros have only a typical view, so they take 10%.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers and loads
set weight_inputs [get_ports {wt_valid wt_data*}]
set activation_inputs [get_ports {act_valid act_data*}]
set partial_sum_inputs [get_ports psum_ready]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set scan_inputs [get_ports scan_in*]
set data_inputs [concat $weight_inputs $activation_inputs $partial_sum_inputs $register_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $data_inputs [get_ports {rst_n clk}]]
set_load 4 [all_outputs]

# Reset
# No clock launches rst_n, which asserts asynchronously into the
# synchronizer, so its wire is bounded to one period and its hold check
# dropped.
set_max_delay 680 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Weight ingress from the adjacent router
set_input_delay {*}$outside -max 300 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max 300 [get_ports wt_ready]
set_output_delay {*}$outside -min 0 [get_ports wt_ready]

# Activation load
set_input_delay {*}$outside -max 270 $activation_inputs
set_input_delay {*}$outside -min 0 $activation_inputs
set_output_delay {*}$outside -max 270 [get_ports act_ready]
set_output_delay {*}$outside -min 0 [get_ports act_ready]

# Partial sums to the reduction network
set_input_delay {*}$outside -max 340 $partial_sum_inputs
set_input_delay {*}$outside -min 0 $partial_sum_inputs
set_output_delay {*}$outside -max 340 [get_ports {psum_valid psum_data*}]
set_output_delay {*}$outside -min 0 [get_ports {psum_valid psum_data*}]

# Register port to the tile controller
set_input_delay {*}$outside -max 370 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 370 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chain ends
# The chain ports carry nothing in functional use, but the tile's test
# controller drives and samples them from core-clock registers, so they
# keep the 300 ps that the shift mode gives them.
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
