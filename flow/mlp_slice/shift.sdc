# Slice constraints, scan shift mode

# Clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Mode
# Shift mode holds scan on, which opens every clock gate and selects the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The partial-sum register files have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# Timing views are written without the drivers, which the top's own cells replace.
set data_inputs [get_ports {rst_n wt_data* act_data* cmd_* scan_in*}]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $data_inputs [get_ports clk]]
}
set_load 2 [all_outputs]

# Port budgets
# Shift runs at 100 MHz, and the chain ports keep the same 300 ps as the
# functional boundary so that the top's chain links meet both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Chain and spine inputs
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Chain and spine outputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
