# Engine final layout

source [file join [file dirname [info script]] setup.tcl]
load_stage eco
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
dict for {mode sdc} $sdc_files {
  read_sdc -mode $mode $sdc
}

# Check placement and supplies
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check antennas and the routing rules
# The technology LEF gives ASAP7 no antenna rules and the platform no
# diode, so the check reports what the router left and nothing is
# repaired here.
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# Write the layout before extraction, which drops the router's patches
save_stage final

# Extract and report
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build_dir/final.spef
set faults [dict create antennas $antennas]
foreach {figure report} {drc final_drc.rpt overflow congestion.rpt} {
  if {$figure eq "overflow" && ![file exists $build_dir/reports/$report]} {
    dict set faults overflow 0
    continue
  }
  set in [open $build_dir/reports/$report]
  dict set faults $figure [regexp -all -line {^violation type} [read $in]]
  close $in
}
report_stage final $faults 1
