# Stage reports

# Count the standard cells and their area
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} {
      continue
    }
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict create cells $cells area_um2 [format %.1f $area] macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization [format %.3f [expr {$core_area > 0 ? ($area + $macro_area) / $core_area : 0}]]
}

# Count the cells of each threshold flavour
proc vt_figures {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Write the timing and cell reports of a stage and its figures
proc report_stage {stage {extra {}}} {
  global build_dir sdc_files
  file mkdir $build_dir/reports
  set file $build_dir/reports/$stage.rpt
  flow_progress "reporting $stage in $file"

  # Paths
  report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 1 > $file
  report_checks -path_delay min -scenes func_fast -group_path_count 5 -digits 1 >> $file
  if {[dict exists $sdc_files shift]} {
    report_checks -path_delay max -scenes shift_slow -group_path_count 3 -digits 1 >> $file
    report_checks -path_delay min -scenes shift_fast -group_path_count 3 -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -digits 1 >> $file
  report_design_area >> $file

  # Figures
  set figures [dict create stage $stage]
  dict set figures wns_ps [format %.1f [expr {min(0.0, [worst_slack -max -scene func_slow])}]]
  dict set figures tns_ps [format %.1f [total_negative_slack -max -scene func_slow]]
  dict set figures setup_slack_ps [format %.1f [worst_slack -max -scene func_slow]]
  dict set figures hold_slack_ps [format %.1f [worst_slack -min]]
  set figures [dict merge $figures [cell_figures] $extra]
  dict for {flavour count} [vt_figures] {
    dict set figures vt_$flavour $count
  }
  set out [open $build_dir/$stage.metrics w]
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
  flow_progress "figures $figures"
  return $figures
}
