# Layout tool repair settings

# Let setup repair trade more area for the last picoseconds
# On the routed top, repair stopped 5 ps short with 10,400 um2 of rows
# free, since its default trade valued 1% of the period at 2.7% of area.
# The repair's cure of slow edges on nets into and over the slices stays
# off here: on the extracted wires it buffered 3,401 nets with 6,973
# cells in the spine's rows, and the incremental global route then
# overflowed by 127,685 tracks and stopped.
proc hook_before_setup_repair {} {
  set_opt_config -area_per_period 20 -effort high
  set_signoff_parts -noise_cures 0
}

# Give the router its cures of nets that neighbours throw again
proc hook_before_detailed_route {} {
  set_signoff_parts -noise_cures 1
}
