# Slice spare cells
# Placed after global placement and the placement repair, before the
# clock tree, which takes the spare flops in (see the specification,
# Spare cells). The later stages keep them where they stand.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/spares.tcl
load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Build the clusters of the plan over the placed units
set plan [spare_plan $flow_dir/../spares/plan.tsv $design]
set clock_net [[$block findBTerm clk] getNet]
set spares [spare_build $plan $clock_net $build_dir/spares.tsv]
flow_progress "[llength $spares] spare cells in [llength [dict get $plan regions]] regions"
global_connect

# Legalize them beside their sites, then hold them
detailed_placement
spare_hold $spares
check_placement

estimate_parasitics -placement
report_stage spares
save_stage spares
