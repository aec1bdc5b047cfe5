# Hand-off views of one level

source $::env(VIEW_SETUP)
set stage $::env(VIEW_STAGE)
set out $::env(VIEWS_OUT)
set session $::env(VIEW)
file mkdir $out

# Read the Liberty of one corner
# A hardened block inside the level is read from the Liberty written
# beside its LEF for the same corner.
proc read_corner_libs {corner} {
  global slow_libs typical_libs fast_libs macro_libs block_lefs
  set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
  foreach lef $block_lefs {
    lappend libs [file rootname $lef]_$corner.lib
  }
  foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
  }
}

# Copy a mode's constraints without the input drivers
# The timing model would count the clock port's driver into every arc,
# which makes hold at the next level look about 25 ps better than it is.
proc undriven_sdc {mode} {
  global sdc_files out
  set in [open [dict get $sdc_files $mode]]
  set text [read $in]
  close $in
  set kept {}
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "[dict get $sdc_files $mode] has no set_driving_cell line to take out"
  }
  set copy $out/work/${mode}_undriven.sdc
  file mkdir [file dirname $copy]
  set handle [open $copy w]
  puts $handle [join $kept \n]
  close $handle
  return $copy
}

# Write the abstract
# Every layer that the level uses is closed over its whole area.
if {$session eq "abstract"} {
  read_db $build_dir/$stage.odb
  set lef $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Clip the obstructions to the outline
  # They are drawn over the bounding box of all shapes, which implants and
  # wire ends at the pins pass by a few nanometres, and a strip outside
  # the outline shuts the next level's router out of the pins.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set in [open $lef]
  set lines [split [read $in] \n]
  close $in
  set inside 0
  set clipped 0
  set handle [open $lef w]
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
    puts $handle $line
  }
  close $handle
  flow_progress "wrote the abstract of $stage, $clipped obstructions clipped to $width x $height um"
  exit
}

# Extract the routed layout and write the netlist
# The platform has one set of extraction rules, so each corner's SPEF
# holds the same resistance and capacitance under its corner's name.
if {$session eq "parasitics"} {
  read_corner_libs typical
  read_db $build_dir/$stage.odb
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  foreach corner {slow typical fast} {
    write_spef $out/${design}_$corner.spef
  }
  write_verilog $out/$design.v
  flow_progress "wrote the netlist and the parasitics of $stage"
  exit
}

# Write one mode's constraints as read on the layout
# The port budgets are taken against the mean clock arrival of this
# layout, so the written file holds the reference pin that they found.
if {$session eq "constraints"} {
  set mode $::env(VIEW_MODE)
  read_corner_libs slow
  read_db $build_dir/$stage.odb
  set ::clock_tree_built 1
  source $rc_script
  read_spef $out/${design}_slow.spef
  read_sdc [dict get $sdc_files $mode]
  write_sdc $out/$mode.sdc
  flow_progress "wrote the $mode constraints of $stage"
  exit
}

# Write the timing model of one corner
# One corner a session, since with several loaded every model takes the
# slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
read_corner_libs $corner
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc [undriven_sdc func]
source $rc_script
read_spef $out/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
flow_progress "wrote the $corner timing model of $stage"
