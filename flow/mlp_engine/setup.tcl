# Engine settings

set design mlp_engine
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)

source $flow_dir/../lib/platform.tcl
source $flow_dir/../lib/stage.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/pins.tcl

# Slice views
set slice_master mlp_slice
set block_lefs [list $::env(SLICE_VIEWS)/mlp_slice.lef]
set block_slow_libs [list $::env(SLICE_VIEWS)/mlp_slice_slow.lib]
set block_fast_libs [list $::env(SLICE_VIEWS)/mlp_slice_fast.lib]
set sdc_files [dict create func $flow_dir/func.sdc shift $flow_dir/shift.sdc]

# Layers
# Signals use M2 to M7, and only M7 crosses the slices. M8 and M9 carry power.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M5 M7}

# Macros by master
set bank_master fakeram7_64x256
set code_master fakeram7_128x64
set scale_master fakeregfile_128x64

# Scan
# Chains 16 to 19 hold the top's own flops. The synchronizer's flops have
# no scan twin and stay off the chains.
set scan_in_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_excluded {u_reset_sync.*}
