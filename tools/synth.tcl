# Synthesis of one level

set design $::env(DESIGN)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# Platform
source $::env(FLOW_LIB)/platform.tcl
set_thread_count $::env(THREADS)

# Libraries
# The slow corner comes first, since the first library sets the units.
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
foreach lib [split [string trim $::env(SYNTH_EXTRA_LIBS)]] {
  read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_tie_cells -high $tie_high -low $tie_low

# Sources
set sources [split [string trim $::env(SYNTH_RTL)]]
read_rtl -top $design -include rtl {*}$sources
foreach box [split [string trim $::env(SYNTH_BLACKBOX)]] {
  read_rtl -blackbox $box
}

# Hierarchy
# Kept modules give every cell its unit's path, which placement and
# the checks find by name.
set kept [split [string trim $::env(SYNTH_KEEP)]]
if {[llength $kept]} {
  set_keep_hierarchy -in_place {*}$kept
}

# Registers
# Registers stay one for one with the RTL and hold its polarity, so that
# the register-level checks and the scan swap find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

# Reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record -flat $reports/registers.tsv

# Netlist
write_netlist -flat -paths $netlist
