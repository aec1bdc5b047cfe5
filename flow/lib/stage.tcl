# Stage loading and saving

# Read the technology, cells and macros
proc read_physical {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}

# Read the timing views of both corners
proc read_timing_views {} {
  global slow_libs fast_libs macro_libs block_slow_libs block_fast_libs
  foreach lib [concat $slow_libs $macro_libs $block_slow_libs $fast_libs $block_fast_libs] {
    read_liberty $lib
  }
}

# Read each mode's constraints and make a scene per mode and corner
proc read_constraints {} {
  global sdc_files slow_libs fast_libs macro_libs block_slow_libs block_fast_libs rc_script dont_use_cells
  dict for {mode sdc} $sdc_files {
    read_sdc -mode $mode $sdc
  }
  dict for {mode sdc} $sdc_files {
    define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs $block_slow_libs]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs $block_fast_libs]
  }
  source $rc_script
  set_dont_use $dont_use_cells
  flow_hook after_constraints
}

# Start from the synthesized netlist
proc load_netlist {} {
  global design netlist
  flow_progress "reading $netlist"
  read_physical
  read_timing_views
  read_verilog $netlist
  link_design $design
  read_constraints
}

# Start from an earlier stage
proc load_stage {stage} {
  global build_dir
  flow_progress "reading stage $stage"
  read_timing_views
  read_db $build_dir/$stage.odb
  read_constraints
}

# Write the database, the DEF and the netlist of a stage
proc save_stage {stage} {
  global build_dir
  flow_progress "writing stage $stage"
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog $build_dir/$stage.v
}

# Print a line of progress
proc flow_progress {text} {
  global design
  puts "\[$design\] $text"
  flush stdout
}

# Run the tool hook of this name, if the tools give one
proc flow_hook {name args} {
  if {![info exists ::env(PNR_HOOKS)] || $::env(PNR_HOOKS) eq ""} {
    return
  }
  if {![info exists ::hooks_loaded]} {
    uplevel #0 [list source $::env(PNR_HOOKS)]
    set ::hooks_loaded 1
  }
  if {[info commands hook_$name] ne ""} {
    hook_$name {*}$args
  }
}
