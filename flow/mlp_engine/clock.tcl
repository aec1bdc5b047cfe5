# Engine clock tree

source [file join [file dirname [info script]] setup.tcl]
load_stage spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the tree
# The slices are sinks whose models carry their own insertion delay, and
# the tree balances the top's registers against it, so both sides of the
# slice boundary see one edge. Its wires are estimated on M5 and its
# cells are LVT buffers only.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 -max_skew 30
set_propagated_clock [all_clocks]

# Read the constraints again so the port budgets follow the tree
set ::clock_tree_built 1
dict for {mode sdc} $sdc_files {
  read_sdc -mode $mode $sdc
}

# Repair setup with the port trunks left whole
# Free, the repair strung ten buffers on a partial-sum trunk at its spine
# end, for 230 ps, where the bare M7 wire over the slice takes about 50.
estimate_parasitics -placement
set trunks [trunk_nets]
set_dont_touch $trunks
repair_timing -setup
unset_dont_touch $trunks

# Repair hold
# Hold keeps 10 ps at the fast corner, since flat timing reads the slice
# boundary a few ps worse than the slices' models do. The trunks take
# hold buffers at their register ends.
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_stage cts
save_stage cts
