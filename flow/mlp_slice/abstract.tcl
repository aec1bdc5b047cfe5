# Slice views for the top

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(VIEW_STAGE)
set view $::env(VIEW)
file mkdir $build_dir/views

# Write the abstract
# Every layer that the slice uses is closed over its whole area, which
# leaves M7 and above to the top.
if {$view eq "abstract"} {
  read_db $build_dir/$stage.odb
  set lef $build_dir/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Clip the obstructions to the outline
  # They are drawn over the bounding box of all shapes, which the cells'
  # implants and the wire ends at the pins pass by 23 nm. Below the pin
  # edge that strip shut the top's router out of every M3 pin.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set in [open $lef]
  set lines [split [read $in] \n]
  close $in
  set inside 0
  set clipped 0
  set out [open $lef w]
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
      set box [list [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      set line "$head [join [lmap value $box { format %.3f $value }]] ;"
      incr clipped
    }
    puts $out $line
  }
  close $out
  flow_progress "wrote the abstract of $stage, $clipped obstructions clipped to $width x $height um"
  exit
}

# Write the timing model of one corner
# Each corner has a session of its own, and the constraints leave out
# the input drivers, so the top's own cells drive the pins.
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $view]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::timing_view 1
if {$stage ni {floorplan pdn place}} {
  set ::clock_tree_built 1
}
read_sdc [dict get $sdc_files func]
source $rc_script
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/views/${design}_$view.lib
flow_progress "wrote the $view timing model of $stage"

