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
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  flow_progress "wrote the abstract of $stage"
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
