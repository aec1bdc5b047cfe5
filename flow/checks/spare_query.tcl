# Check the nearest-free-spare query on a final layout
#
# spare_nearest (flow/lib/spares.tcl) is the query that a metal-only change
# starts from. On the level's final database, for the first spare of each
# type in four clusters of the level's spare list, this check asks for the
# nearest spare of that type:
#   at the spare's own centre, which must give that spare;
#   again, with the spare's output put on a new net, which must give
#   another spare of the type with an open output, as near as the nearest
#   such spare in the list;
#   with every spare of the type in use, which must give none;
# and for a type outside the mix, which must give none. The changes are
# made in the session only and never written. It then runs the same cases
# on a broken copy of the query that takes used spares too, which must
# fail. It stops with an error if the query fails, if the broken copy
# passes, or if the list or a listed spare is missing.

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/spares.tcl

set level $::env(SPARE_LEVEL)
set level_dir $::env(SPARE_BUILD)
read_db $level_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the spare list: name type master region cluster
set list_file $level_dir/spares.tsv
if {![file exists $list_file]} {
  error "$level: no spare list $list_file"
}
set by_type [dict create]
set in [open $list_file]
foreach line [split [read $in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "$level: unparsed line in $list_file: $line"
  }
  lassign $fields name type master region cluster
  if {[$block findInst $name] eq "NULL"} {
    error "$level: listed spare $name is not in the layout"
  }
  if {$type ne "tie"} {
    dict lappend by_type $type $name
  }
}
close $in
if {[dict size $by_type] == 0} {
  error "$level: the spare list names no spare gate"
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_free {inst} {
  expr {[[output_of $inst] getNet] eq "NULL"}
}

# Put a spare's output on a net of its own, or take it off again
# A spare gate is dont_touch, which the database holds against any new
# connection: a change lifts it for the connection and sets it again.
proc use_spare {inst} {
  global block
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block "spare_query_[$inst getName]"]
  [output_of $inst] connect $net
  $inst setDoNotTouch $held
}

proc free_spare {inst} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [output_of $inst]
  set net [$iterm getNet]
  $iterm disconnect
  odb::dbNet_destroy $net
  $inst setDoNotTouch $held
}

# The nearest distance from x y to a free spare of the list, by brute force
proc nearest_distance {names x y} {
  global block
  set best {}
  foreach name $names {
    set inst [$block findInst $name]
    if {![is_free $inst]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Run every case; return the list of failures
proc run_cases {} {
  global block by_type level
  set failures {}
  set cases 0
  dict for {type names} $by_type {
    # The first spare of the type in each of four clusters
    set picked {}
    set clusters {}
    foreach name [lsort $names] {
      regexp {^(spare_[a-z0-9]+_c[0-9]+)_} $name -> cluster
      if {$cluster ni $clusters} {
        lappend clusters $cluster
        lappend picked $name
      }
      if {[llength $picked] == 4} {
        break
      }
    }
    foreach name $picked {
      set inst [$block findInst $name]
      lassign [centre $inst] x y
      incr cases
      set found [spare_nearest $type $x $y]
      if {$found eq "" || [$found getName] ne $name} {
        lappend failures "$type at $name: gave [expr {$found eq {} ? {none} : [$found getName]}], not the spare itself"
      }
      incr cases
      use_spare $inst
      set found [spare_nearest $type $x $y]
      set expected [nearest_distance $names $x $y]
      if {$found eq ""} {
        lappend failures "$type at $name in use: gave none"
      } else {
        lassign [centre $found] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {[$found getName] eq $name || ![is_free $found] || [spare_type_of [$found getName]] ne $type} {
          lappend failures "$type at $name in use: gave [$found getName], used or of another type"
        } elseif {abs($distance - $expected) > 1e-6} {
          lappend failures "$type at $name in use: gave [$found getName] at $distance um, the nearest free one is $expected um away"
        }
      }
      free_spare $inst
    }
    # Every spare of the type in use
    incr cases
    set first [$block findInst [lindex $names 0]]
    lassign [centre $first] x y
    foreach name $names {
      use_spare [$block findInst $name]
    }
    set found [spare_nearest $type $x $y]
    if {$found ne ""} {
      lappend failures "$type with every spare in use: gave [$found getName]"
    }
    foreach name $names {
      free_spare [$block findInst $name]
    }
  }
  incr cases
  if {[spare_nearest nand3 0 0] ne ""} {
    lappend failures "a type outside the mix gave a spare"
  }
  puts "spare query ($level): $cases cases over [dict size $by_type] types, [llength $failures] failed"
  return $failures
}

proc spare_type_of {name} {
  if {![regexp {^spare_[a-z0-9]+_c[0-9]+_([a-z0-9]+)_[0-9]+$} $name -> type]} {
    error "$name is not a spare's name"
  }
  return $type
}

set failures [run_cases]
foreach failure $failures {
  puts "  FAIL $failure"
}

# The broken copy: the same query, but a used spare counts as free
rename is_free is_free_kept
proc spare_nearest {type x y} {
  global block dbu
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\[a-z0-9\]+_c\[0-9\]+_${type}_\[0-9\]+\$" [$inst getName]]} {
      continue
    }
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
rename is_free_kept is_free
puts "spare query ($level): the broken copy, which takes used spares"
set broken [run_cases]

if {[llength $failures] > 0} {
  error "spare query ($level): FAIL, [llength $failures] cases failed"
}
if {[llength $broken] == 0} {
  error "spare query ($level): FAIL, the broken copy passed every case"
}
puts "spare query ($level): PASS; the broken copy failed [llength $broken] cases, as it must"
