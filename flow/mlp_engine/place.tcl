# Engine placement

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once to order the chains
# The ingress registers keep to their rows in this pass. The top's rows
# are far from full, so a density of 0.6 keeps the units together near
# their macros and ports rather than spread over the strips.
set density 0.6
global_placement -density $density -skip_routability
scan_stitch $scan_in_ports $scan_out_ports 5.0 $build_dir/scan_chains.txt

# Free the ingress registers from their rows
# Repair and clock buffers join no region, so the timing pass starts from
# these places with the regions lifted.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Place for timing
global_placement -timing_driven -density $density -incremental
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
flow_hook place_report
report_stage place
save_stage place
