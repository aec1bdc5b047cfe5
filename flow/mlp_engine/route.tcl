# Engine routing

source [file join [file dirname [info script]] setup.tcl]
load_stage cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
dict for {mode sdc} $sdc_files {
  read_sdc -mode $mode $sdc
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally and repair on the routes
# M2 loses a third of its tracks to the rails and pin access. M7 keeps a
# quarter of its tracks back. At a tenth the global route packed trunks
# where the detailed router could not follow, and five passes left 22,395
# violations against 17,051.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3-M6 0.2
set_global_routing_layer_adjustment M7 0.25

# Close the north channel to the global route above M3
# Only the four handshake nets of the north edge end there, but its free
# tracks drew hundreds of weight trunks from the slices beside it, which
# the detailed router could not untangle. Five passes without timing left
# 17,051 violations with the channel open and 74 with it closed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_slice0] getBBox]
set east [[$block findInst u_slice1] getBBox]
set channel [list [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
  [expr {double([$east xMin]) / $dbu}] [expr {double([[$block getDieArea] yMax]) / $dbu}]]
foreach layer {M4 M5 M6 M7} {
  set_global_routing_region_adjustment $channel -layer $layer -adjustment 0.9
}

# Close M7 at the supply stacks over the slices
# The stacks down to the slices' M6 pins leave no track there, with the
# spacing to their M7, but the global route saw one or two and ran a
# trunk down each such column over the whole slice, to a register that
# stood below it. Each closed column spans whole gcells. Closed to the
# pins' margin instead, it cut the gcells of the pins nearest each stack
# to three tracks or fewer, and their trunks overflowed them down the
# whole slice (150 gcell edges). The adjustment takes only gcells that
# the region passes beyond, so it reaches 0.2 um past the column. Drawn
# to the column's edges, it left the edge gcells open (739 gcell edges).
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  foreach column [stack_columns] {
    lassign $column left right
    set left [expr {max($left - 0.2, double([$box xMin]) / $dbu)}]
    set right [expr {min($right + 0.2, double([$box xMax]) / $dbu)}]
    if {$left < $right} {
      set_global_routing_region_adjustment [list $left $low $right $high] -layer M7 -adjustment 1.0
    }
  }
}
file delete $build_dir/reports/congestion.rpt
global_route -congestion_report_file $build_dir/reports/congestion.rpt
file copy -force $build_dir/reports/congestion.rpt $build_dir/reports/congestion_first.rpt
estimate_parasitics -global_routing

# Repair hold on the routes
# Setup is repaired at the clock tree stage only. On the global routes
# the setup repair made no gain on the top's 70 ps miss and then stalled
# for over ten minutes, whatever moves it was allowed. The incremental
# session opens before the repair, so that the repair's buffers are
# routed as its edits.
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
file delete $build_dir/reports/congestion.rpt
global_route -end_incremental

# Route in detail
# Stop after 20 passes, by which a route that will close has done so.
flow_hook before_detailed_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 20 \
  -output_drc $build_dir/reports/route_drc.rpt

# Fill the rows
filler_placement $filler_cells
global_connect

# Write the layout before extraction, which drops the router's patches
save_stage route

# Extract and report
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build_dir/route.spef
set faults [dict create]
foreach {figure report} {drc route_drc.rpt overflow congestion.rpt} {
  if {$figure eq "overflow" && ![file exists $build_dir/reports/$report]} {
    dict set faults overflow 0
    continue
  }
  set in [open $build_dir/reports/$report]
  dict set faults $figure [regexp -all -line {^violation type} [read $in]]
  close $in
}
report_stage route $faults 1
