# Slice constraints, functional mode

# Clock
create_clock -name core_clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Mode
# Functional mode holds scan off, and the shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]
# The slice has no bypass that reads scan_mode, and the top holds it at 0 here.
set_case_analysis 0 [get_ports scan_mode]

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
# Both sides of the boundary are registers. The top gets 300 ps of each
# boundary path for its register, its wire across the channel and the
# skew between the two trees, and the slice keeps the rest for one wire
# from the pin to its edge register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spine inputs
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Spine outputs
set_output_delay {*}$outside -max 300 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Chain outputs
# The top carries each chain end about 290 um to a port of its own, which
# has 300 ps outside, so the slice drives these pins within 180 ps.
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
