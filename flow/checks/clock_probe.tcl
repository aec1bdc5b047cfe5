# Probe of the top's clock tree stage
#
# Runs the stage's own script, flow/mlp_engine/clock.tcl, in a scratch
# folder (PROBE_DIR) whose spares.odb is a link to the database that the
# stage would start from (PROBE_START), so the build's stages are left
# alone. It prints where the tree builder leaves the top's clock gates,
# and the clock arrival at the top's flops at the slow corner (the mean
# of the early and late rise arrival, from placement estimates), right
# after the tree is built and at the stage's end. Lines start with PROBE.
#
# PROBE_LOCK names gates to hold in place (LOCKED) before the tree is
# built. PROBE_FREE_SPARE_FLOPS = 1 takes the spare flops' clock pins off
# the clock net first. Either makes the run a probe of another layout,
# not of the flow's.

set probe_dir [file normalize $::env(PROBE_DIR)]
set start [file normalize $::env(PROBE_START)]
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
file mkdir $probe_dir/reports
file delete $probe_dir/spares.odb
file link -symbolic $probe_dir/spares.odb $start
set ::env(BUILD_DIR) $probe_dir

set ::probe_lock {}
if {[info exists ::env(PROBE_LOCK)]} {
  set ::probe_lock $::env(PROBE_LOCK)
}
set ::probe_free 0
if {[info exists ::env(PROBE_FREE_SPARE_FLOPS)] && $::env(PROBE_FREE_SPARE_FLOPS) eq "1"} {
  set ::probe_free 1
}
set ::probe_places {}

# Clock gates: each ICG of the top, with its master and place
proc probe_gates {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    set name [$inst getName]
    set moved ""
    if {[dict exists $::probe_places $name]} {
      lassign [dict get $::probe_places $name] x0 y0
      set moved [format " (%.1f um from its place before the tree)" \
        [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]]
    } else {
      dict set ::probe_places $name [list $x $y]
    }
    puts [format "PROBE %s gate %s %s at %.3f %.3f%s" $tag $name $master \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
    incr count
  }
  if {$count == 0} {
    error "no clock gate found"
  }
}

# Clock arrivals: the top's flops without the spares, and the requantizer's
proc probe_arrivals {tag} {
  estimate_parasitics -placement
  set all {}
  set unit {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* $name]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin eq ""} {
      error "flop $name has no CLK pin"
    }
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    lappend all $arrival
    if {[string match u_requantizer.* $name]} {
      lappend unit $arrival
    }
  }
  if {[llength $all] == 0 || [llength $unit] == 0} {
    error "no flops found"
  }
  set all [lsort -real $all]
  set unit [lsort -real $unit]
  puts [format "PROBE %s arrivals: %d flops %.1f to %.1f ps (spread %.1f); u_requantizer %.1f to %.1f ps" \
    $tag [llength $all] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] \
    [lindex $unit 0] [lindex $unit end]]
}

# Before the tree: note the gates' places, then lock or free as asked
proc probe_before {args} {
  probe_gates before_tree
  set block [ord::get_db_block]
  foreach name $::probe_lock {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "gate $name not found"
    }
    $inst setPlacementStatus LOCKED
    puts "PROBE locked $name"
  }
  if {$::probe_free} {
    set freed 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        incr freed
      }
    }
    if {$freed == 0} {
      error "no spare flop found"
    }
    puts "PROBE freed the clock pins of $freed spare flops"
  }
}

proc probe_after {args} {
  probe_gates after_tree
  probe_arrivals after_tree
}

trace add execution clock_tree_synthesis enter probe_before
trace add execution clock_tree_synthesis leave probe_after
source $flow_dir/mlp_engine/clock.tcl
probe_gates stage_end
probe_arrivals stage_end
