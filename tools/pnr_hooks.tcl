# Layout tool hooks

# List the failing paths by register for the RTL review
proc hook_place_report {} {
  report_failing_paths -format tsv -slack_max 0 -file $::build_dir/reports/place_failing.tsv
}

# Estimate wires by the platform's extraction rules
# Estimates then follow the rules that extraction uses, in place of the
# averages of setRC.tcl.
proc hook_after_constraints {} {
  set_extraction_rules_file -flow $::rcx_rules
}

# Keep nets to a range of routing layers
# Estimates, repairs and both routers then take the wire on these layers,
# and nets behind new buffers inherit the range.
proc hook_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Keep one buffer on every port
# Repairs otherwise take out port buffers that buy no slack, and the
# sign-off wants a buffer between each port and its logic.
proc hook_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
