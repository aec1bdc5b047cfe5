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

# Count the faults that the flow gate reads
# Endpoints that no constraint reaches, supply pins without a net, macros
# that are unplaced, off the die or on top of each other, and signal nets
# with pins but no wire once the stage has routed.
proc fault_figures {stage routed} {
  global build_dir
  set block [ord::get_db_block]
  set figures [dict create]

  # Find unconstrained endpoints
  set file $build_dir/reports/${stage}_unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints > $file
  set in [open $file]
  set count [regexp -all -line {^\s+\S} [read $in]]
  close $in
  dict set figures unconstrained_endpoints $count

  # Find supply pins without a net
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  dict set figures open_supply_pins $count

  # Find macros that are unplaced, off the die or overlapping
  set die [$block getDieArea]
  set boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}}]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
      && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set overlap 0
    foreach other $boxes {
      lassign $other x1 y1 x2 y2
      if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
        set overlap 1
      }
    }
    if {!$placed || !$inside || $overlap} {
      incr count
      flow_progress "illegal macro [$inst getName]: placed $placed, inside $inside, overlap $overlap"
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set figures illegal_macros $count

  # Find signal nets without wire
  if {$routed} {
    set count 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$terms > 1 && [$net getWire] eq "NULL"} {
        incr count
      }
    }
    dict set figures unrouted_nets $count
  }
  return $figures
}

# Write the timing and cell reports of a stage and its figures
proc report_stage {stage {extra {}} {routed 0}} {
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
  dict for {mode sdc} $sdc_files {
    dict set figures setup_${mode}_slow_ps [format %.1f [worst_slack -max -scene ${mode}_slow]]
    dict set figures hold_${mode}_fast_ps [format %.1f [worst_slack -min -scene ${mode}_fast]]
  }
  set figures [dict merge $figures [cell_figures] [fault_figures $stage $routed] $extra]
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
