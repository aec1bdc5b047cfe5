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
