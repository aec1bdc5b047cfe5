# Slice clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree
# The tree's wires are estimated on M5, where most of its length runs,
# and its cells are LVT buffers only.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -max_skew 30
set_propagated_clock [all_clocks]

# Read the constraints again so the port budgets follow the tree
set ::clock_tree_built 1
dict for {mode sdc} $sdc_files {
  read_sdc -mode $mode $sdc
}

# Repair setup and hold
# Hold is met with 10 ps to spare at the fast corner, which flat timing
# at the top loses again where the two trees meet.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_stage cts
save_stage cts
