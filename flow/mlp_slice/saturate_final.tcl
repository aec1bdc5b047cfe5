# Saturated slice repair and final layout

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/eco.tcl
load_stage saturate
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
dict for {mode sdc} $sdc_files {
  read_sdc -mode $mode $sdc
}
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $build_dir/saturate.spef
set block [ord::get_db_block]

set before [store_write_slacks]
flow_progress "before: write data setup [lindex $before 0] ps, hold [lindex $before 1] ps"
set start_places [cell_places]

# Repair slew on the extracted wires
# The margin is the route stage's 10%.
remove_fillers
set signatures [wire_signatures]
global_route -start_incremental
repair_design -slew_margin 10

# Pad hold on the new write data nets
# The macro pins need 50 ps of hold, and the new cones reach them from
# the adder's registers through one or two gates. The route stage's 10 ps
# margin holds, but only on these nets: everywhere else the layout stays
# as signed off.
set write_nets {}
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $psum_macro"] -filter "direction == input"] {
  if {[string match {*wdata_in*} [get_full_name $pin]]} {
    lappend write_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set write_nets [lsort -unique $write_nets]
suppress_message GRT 1347
set padded [pad_hold $write_nets 10 $hold_buffer]
flow_progress "[llength $padded] hold buffers on [llength $write_nets] write data nets"

# Legalize the new and resized cells alone
set unchanged {}
set now [cell_places]
dict for {name place} $start_places {
  if {[dict exists $now $name] && [lindex [dict get $now $name] 0] eq [lindex $place 0]} {
    lappend unchanged $name
  }
}
set locked [lock_cells $unchanged]
detailed_placement
unlock_cells $locked
check_placement

# Route the changed nets
set rerouted [destroy_changed_wires $signatures]
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $build_dir/reports/final_route_drc.rpt
filler_placement $filler_cells
global_connect

# Record the repair
set now [cell_places]
set out [open $build_dir/reports/final_cells.tsv w]
dict for {name place} $now {
  if {[regexp {^(FILLER|DECAP)} [lindex $place 0]]} {
    continue
  }
  if {![dict exists $start_places $name]} {
    puts $out [join [list added $name [lindex $place 0]] \t]
  } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
    puts $out [join [list resized $name [lindex [dict get $start_places $name] 0] [lindex $place 0]] \t]
  } elseif {[dict get $start_places $name] ne $place} {
    puts $out [join [list moved $name] \t]
  }
}
dict for {name place} $start_places {
  if {![dict exists $now $name]} {
    puts $out [join [list removed $name [lindex $place 0]] \t]
  }
}
foreach name $rerouted {
  puts $out [join [list rerouted $name] \t]
}
close $out

# Check placement and supplies
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check antennas and the routing rules
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

# Write the layout before extraction, which drops the router's patches
save_stage final

# Extract and report
extract_parasitics -ext_model_file $rcx_rules -for_timing
write_spef $build_dir/final.spef
set after [store_write_slacks]
flow_progress "after: write data setup [lindex $after 0] ps, hold [lindex $after 1] ps"
set faults [dict create antennas $antennas overflow 0 write_setup_ps [lindex $after 0] write_hold_ps [lindex $after 1]]
set in [open $build_dir/reports/final_drc.rpt]
dict set faults drc [regexp -all -line {^violation type} [read $in]]
close $in
report_stage final $faults 1
