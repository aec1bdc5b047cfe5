# Slice settings

set design mlp_slice
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)

source $flow_dir/../lib/platform.tcl
source $flow_dir/../lib/stage.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/../lib/scan.tcl

set block_lefs {}
set block_slow_libs {}
set block_fast_libs {}
set sdc_files [dict create func $flow_dir/func.sdc shift $flow_dir/shift.sdc]

# Layers
# Nothing above M6 in the slice, so the top keeps M7 for its trunks.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layers {M3 M5}

# Units by instance name
# The lane index is the first number after the lane's name in the path.
set lane_pattern {lane\[?(\d)}
set psum_macro fakeregfile_128x64
set unit_patterns [dict create \
  lane0 {g_lane\[0\].*} \
  lane1 {g_lane\[1\].*} \
  lane2 {g_lane\[2\].*} \
  lane3 {g_lane\[3\].*} \
  epilogue {u_epilogue.*}]

# Scan
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_excluded {}
