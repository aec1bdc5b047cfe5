# Hand-off views read-back

source [file join [file dirname [info script]] platform.tcl]
set views $::env(VIEWS_DIR)
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set folder $views/$level
set blocks [expr {$level eq "mlp_engine" ? {mlp_slice} : {}}]

proc fail {text} {
  puts "views: $::level $::corner FAIL, $text"
  exit 1
}

# Read the abstracts
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach block $blocks {
  read_lef $views/$block/$block.lef
}
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "the LEF defines no $level"
}
# The supply pins have no timing and stay out of the Liberty
set pins 0
set supplies 0
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    incr supplies
  } else {
    incr pins
  }
}

# Read the timing models of the corner
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
foreach block $blocks {
  read_liberty $views/$block/${block}_$corner.lib
}
read_liberty $folder/${level}_$corner.lib
set model [get_lib_cells -quiet ${level}_$corner/$level]
if {[llength $model] == 0} {
  fail "${level}_$corner.lib has no cell $level"
}
set model_pins [llength [get_lib_pins ${level}_$corner/$level/*]]
if {$model_pins != $pins} {
  fail "the LEF has $pins pins and the Liberty $model_pins"
}

# Link the netlist and annotate it
read_verilog $folder/$level.v
link_design $level
set instances [llength [get_cells *]]
read_spef $folder/${level}_$corner.spef
set liberty [concat $libs $macro_libs [lmap block $blocks { file join $views $block ${block}_$corner.lib }] $folder/${level}_$corner.lib]
foreach mode {func shift} {
  read_sdc -mode $mode $folder/$mode.sdc
  define_scene $mode -mode $mode -liberty $liberty
}
with_output_to_variable report {report_worst_slack -max -digits 1}
if {![regexp {worst slack max (-?[0-9.]+)} $report -> slack]} {
  fail "no worst slack: $report"
}
puts "views: $level $corner read, $pins signal and $supplies supply pins in the LEF, the signal pins in the Liberty too, $instances instances, parasitics and both modes read, worst setup $slack ps"
