# Pin placement along one edge

# Place pins near their targets along the north or south edge
# Each item is {port target_x}. Pins go in the order of their targets,
# alternating over the layers, each on its layer's next free track at
# least min_tracks from the pin before it on that layer.
proc place_edge_pins {items edge layers min_tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set right [expr {double([$die xMax]) / $dbu}]
  set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu - 0.1 : 0.1}]
  set tech [ord::get_db_tech]
  set tracks [dict create]
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set start [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
    set pitch [expr {double([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / $dbu}]
    dict set tracks $layer [list $start $pitch [expr {-1e9}]]
  }
  set index 0
  suppress_message PPL 70
  foreach item [lsort -real -index 1 $items] {
    lassign $item name target
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] start pitch last
    set x [expr {max($target, $last + $min_tracks * $pitch)}]
    set x [expr {$start + $pitch * ceil(($x - $start) / $pitch - 1e-6)}]
    if {$x > $right - 0.5} {
      error "pin $name runs off the $edge edge at $x um"
    }
    place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] $y] -force_to_die_boundary
    dict set tracks $layer [list $start $pitch $x]
    incr index
  }
  flow_progress "placed $index pins on the $edge edge"
}

# The x of a pin of a placed block, for targets
proc block_pin_x {inst pin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  set box [$iterm getBBox]
  expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}
}
