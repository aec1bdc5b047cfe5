# Scan flop swap and chain stitching

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find or make the net on an output pin
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].$pin"]
    $iterm connect $net
  }
  return $net
}

# Replace each plain flop by its scan twin, with the enable on the scan port
# The new instance takes the old name and nets, so constraints and reports
# that name a register still find it.
proc scan_swap {twins enable_port excluded} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twins [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set twin [$db findMaster [dict get $twins [$master getName]]]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  flow_progress "swapped $swapped flops to scan flops"
  return $swapped
}

# Remove cells whose outputs nothing reads any more, from this net back
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial] && [$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach other [lsort -unique $inputs] {
    remove_dead_drivers $other
  }
}

# Order flops in bands across, alternating in direction, south to north
proc band_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }
}

# Order the scan flops by place and link them into chains
# Flops are split into stripes of equal count by x, one stripe a chain.
# Each chain climbs the west half of its stripe from the south edge and
# comes back down the east half, so both of its ends lie by the scan
# pins on the south edge.
proc scan_stitch {in_ports out_ports band_um record} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $flops]
  set chains [llength $in_ports]
  if {$count < 2 * $chains} {
    error "$count scan flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]
  set band [expr {round($band_um * $dbu)}]
  set out [open $record w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set middle [expr {($first + $last) / 2}]
    set up [band_order [lrange $flops $first $middle] $band]
    set down [lreverse [band_order [lrange $flops [expr {$middle + 1}] $last] $band]]
    set ordered [concat $up $down]

    # Link the chain
    set previous [port_net [lindex $in_ports $chain]]
    set position 0
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      puts $out "$chain $position [$inst getName]"
      incr position
      set previous [output_net $inst QN]
    }

    # Drive the chain's output port from the last flop
    set port [$block findBTerm [lindex $out_ports $chain]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    flow_progress "chain $chain: [llength $ordered] flops from [lindex $in_ports $chain] to [lindex $out_ports $chain]"
  }
  close $out
}
