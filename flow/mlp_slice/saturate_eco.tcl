# Saturation change on the signed-off slice

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
set start $::env(ECO_START)
set cones_file $::env(CONES_FILE)
file mkdir $build_dir/reports

# Read the signed-off layout
flow_progress "reading $start.odb"
read_timing_views
read_db $start.odb
read_constraints
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
dict for {mode sdc} $sdc_files {
  read_sdc -mode $mode $sdc
}
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $start.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note the timing and cells before the change
set before [store_write_slacks]
flow_progress "before: write data setup [lindex $before 0] ps, hold [lindex $before 1] ps on [lindex $before 2] pins"
flow_progress "before: setup [format %.1f [worst_slack -max -scene func_slow]] ps, hold [format %.1f [worst_slack -min]] ps"
set start_places [cell_places]

# Start the edit
remove_fillers
set signatures [wire_signatures]
global_route -start_incremental

# Read the cones of the patched netlist
set in [open $cones_file]
set records [lmap line [split [string trim [read $in]] \n] { string trim $line }]
close $in
set stores [dict create]
foreach record $records {
  switch [lindex $record 0] {
    store {
      set store [lindex $record 1]
      dict set stores $store [dict create macro [lindex $record 2] leaves {} sinks {} cells {} pins {}]
    }
    leaf {
      dict set stores $store leaves [lindex $record 1] [lrange $record 2 end]
    }
    sink {
      dict with stores $store {
        lappend sinks [lrange $record 1 3]
      }
    }
    cell {
      dict with stores $store {
        lappend cells [lrange $record 1 2]
      }
    }
    pin {
      dict with stores $store {
        lappend pins [lrange $record 1 3]
      }
    }
    default {
      error "unknown record [lindex $record 0] in $cones_file"
    }
  }
}

# Find the net of a leaf in the signed-off layout
proc leaf_net {leaf} {
  set block [ord::get_db_block]
  lassign $leaf kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no net on port $name"
    }
    return [$bterm getNet]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name ([[$inst getMaster] getName])"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "$name.$pin"]
  }
  return [$iterm getNet]
}

# Put in each store's new cone and sweep the old one
# The new cells and nets take the store's path and a number. The old
# write data nets lose their macro pins, and what drove only them goes.
set db [ord::get_db]
set added {}
set removed {}
dict for {store cone} $stores {
  set nets [dict create]
  dict for {name leaf} [dict get $cone leaves] {
    dict set nets $name [leaf_net $leaf]
  }
  set count 0
  set names [dict create]
  foreach cell [dict get $cone cells] {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name"
    }
    incr count
    set inst [odb::dbInst_create $block $master "$store.saturate_$count"]
    if {$inst eq "NULL"} {
      error "cannot make $store.saturate_$count"
    }
    dict set names $name $inst
    lappend added $inst
  }
  set count 0
  foreach pin [dict get $cone pins] {
    lassign $pin name terminal net_name
    if {![dict exists $nets $net_name]} {
      incr count
      dict set nets $net_name [odb::dbNet_create $block "$store.saturate_net_$count"]
    }
    [[dict get $names $name] findITerm $terminal] connect [dict get $nets $net_name]
  }
  set macro [$block findInst [dict get $cone macro]]
  if {$macro eq "NULL"} {
    error "no macro [dict get $cone macro] in the layout"
  }
  set old {}
  foreach sink [dict get $cone sinks] {
    lassign $sink macro_name terminal net_name
    set iterm [$macro findITerm $terminal]
    if {[$iterm getNet] ne "NULL"} {
      lappend old [$iterm getNet]
      $iterm disconnect
    }
    if {![dict exists $nets $net_name]} {
      error "write data net $net_name of $store has no driver in the cone"
    }
    $iterm connect [dict get $nets $net_name]
  }
  set before_count [llength $removed]
  foreach net [lsort -unique $old] {
    sweep_dead_cells $net removed
  }
  flow_progress "$store: [llength [dict get $cone cells]] cells in, [expr {[llength $removed] - $before_count}] out"
}

# Place the new cells by the store
# Each cell starts at the mean of the pins that it meets, over a few
# rounds, and is then held to the free strip beside its store's pin edge
# and its height. The legalizer moves only new cells, since every other
# cell is locked.
proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set strip_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend strip_boxes [$blockage getBBox]
  }
}
set place [dict create]
foreach inst $added {
  dict set place $inst {}
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $added {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $place $cell]} {
          set point [dict get $place $cell]
          if {$point eq {}} {
            continue
          }
        } else {
          set point [pin_place $other]
        }
        incr xs [lindex $point 0]
        incr ys [lindex $point 1]
        incr count
      }
    }
    if {$count} {
      dict set place $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}
set site_width [expr {round(0.054 * $dbu)}]
foreach inst $added {
  set store [join [lrange [split [$inst getName] .] 0 end-1] .]
  set macro_box [[$block findInst "$store.u_sram.u_macro"] getBBox]
  if {[dict get $place $inst] eq {}} {
    error "[$inst getName] meets no placed pin"
  }
  lassign [dict get $place $inst] x y
  set strip NULL
  foreach box $strip_boxes {
    if {[$box yMin] == [$macro_box yMin] && ($strip eq "NULL" \
        || abs([$box xMin] - [$macro_box xMin]) < abs([$strip xMin] - [$macro_box xMin]))} {
      set strip $box
    }
  }
  if {$strip eq "NULL"} {
    error "no free strip beside $store"
  }
  set x [expr {max([$strip xMin], min($x, [$strip xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$strip yMin], min($y, [$strip yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation [expr {$site_width * ($x / $site_width)}] $y
  $inst setPlacementStatus PLACED
}
set locked [lock_cells [dict keys $start_places]]
detailed_placement
unlock_cells $locked
check_placement
global_connect

# Route the changed nets
set rerouted [destroy_changed_wires $signatures]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/reports/saturate_drc.rpt
filler_placement $filler_cells
global_connect

# Record the change
set out [open $build_dir/reports/saturate_cells.tsv w]
foreach inst $added {
  puts $out [join [list added [$inst getName] [[$inst getMaster] getName]] \t]
}
foreach cell $removed {
  puts $out [join [concat removed $cell] \t]
}
foreach name $rerouted {
  puts $out [join [list rerouted $name] \t]
}
close $out
flow_progress "[llength $added] cells added, [llength $removed] removed, [llength $rerouted] routed nets rewired"

# Write the layout before extraction, which drops the router's patches
save_stage saturate

# Extract and report
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build_dir/saturate.spef
set after [store_write_slacks]
flow_progress "after: write data setup [lindex $after 0] ps, hold [lindex $after 1] ps"
set in [open $build_dir/reports/saturate_drc.rpt]
set faults [dict create drc [regexp -all -line {^violation type} [read $in]] \
  write_setup_ps [lindex $after 0] write_hold_ps [lindex $after 1]]
close $in
report_stage saturate $faults 1
