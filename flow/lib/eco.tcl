# Changes on a routed layout

# Note each routed net's pins, with the master and place of their cells
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Take the wires off every net whose pins changed since the signatures
# The router then routes these nets anew and keeps every other wire.
proc destroy_changed_wires {signatures} {
  set block [ord::get_db_block]
  set now [wire_signatures]
  set destroyed {}
  dict for {name pins} $signatures {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $now $name] || [dict get $now $name] ne $pins} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend destroyed $name
    }
  }
  return $destroyed
}

# Lock the placed cells of these names, and return them
proc lock_cells {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Note each standard cell's master, place and orientation by name
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Remove the cells that drive nothing any more, from this net back
# A cell goes only when none of its outputs has a load, and registers,
# latches and macros always stay. Each removed cell is appended to the
# list named by removed, as {name master}.
proc sweep_dead_cells {net removed_var} {
  upvar $removed_var removed
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
    return
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $other
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          return
        }
      }
      if {[llength [$other getBTerms]]} {
        return
      }
      lappend outputs $other
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  foreach other [lsort -unique $outputs] {
    odb::dbNet_destroy $other
  }
  foreach other [lsort -unique $inputs] {
    sweep_dead_cells $other removed
  }
}

# Worst setup and hold slack at the write data pins of the stores
proc store_write_slacks {} {
  global psum_macro
  set pins [get_pins -of_objects [get_cells * -filter "ref_name == $psum_macro"] -filter "direction == input"]
  set data {}
  foreach pin $pins {
    if {[string match {*wdata_in*} [get_full_name $pin]]} {
      lappend data $pin
    }
  }
  set setup 1e9
  set hold 1e9
  foreach pin $data {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list [format %.1f $setup] [format %.1f $hold] [llength $data]
}

# Pad hold after the driver of each net until all its loads meet the margin
# The buffers follow the driver, so that every load of the net shares
# them, where a repair by endpoint would pad each load pin on its own.
proc pad_hold {nets margin buffer_cell {most 6}} {
  set added {}
  foreach net $nets {
    for {set count 0} {1} {incr count} {
      set worst 1e9
      foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
      }
      if {$worst >= $margin} {
        break
      }
      if {$count == $most} {
        error "net $net still misses the hold margin by [format %.1f [expr {$margin - $worst}]] ps after $most buffers"
      }
      lappend added [get_full_name [insert_buffer -net $net -buffer_cell $buffer_cell -buffer_name hold_pad \
        -net_name hold_pad_net]]
    }
  }
  return $added
}
