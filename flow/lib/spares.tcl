# Spare cells (see the specification, Spare cells)
#
# A cluster is one copy of the plan's mix with its tie cells. Clusters are
# spread over the placed cells of each region of the plan, found by name,
# by cutting the region's cells in halves across their longer spread
# until there is one part for each cluster; a cluster stands at the
# median of its part. A last region, @cover, puts each of its clusters on
# the placed cell farthest from every cluster before it. Every spare input is tied low through the
# cluster's tie cells, every output is left open, and the gates and ties
# are dont_touch and FIRM (FIXED in the DEF). Spare flops have their clock pin on the clock
# net before the tree is built, so the tree takes them in; they are FIRM
# but not dont_touch, since a dont_touch sink stops the tree builder.
#
# Names: spare_REGION_cNN_TYPE_K, the tie nets spare_REGION_cNN_tied_K.

# Read the plan: a dict with reach, mix, tie and the level's regions
proc spare_plan {path level} {
  set plan [dict create reach 0 mix {} tie {} regions {}]
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set words [split $line \t]
    switch [lindex $words 0] {
      reach {
        dict set plan reach [lindex $words 1]
      }
      mix - tie {
        dict lappend plan [lindex $words 0] [lrange $words 1 3]
      }
      region {
        if {[lindex $words 1] eq $level} {
          dict lappend plan regions [lrange $words 2 4]
        }
      }
      default {
        error "spare plan $path: unknown row [lindex $words 0]"
      }
    }
  }
  close $in
  if {[dict get $plan regions] eq {}} {
    error "spare plan $path has no region for $level"
  }
  return $plan
}

# Centres of the placed standard cells whose names match, in microns
proc spare_region_points {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  set insts [$block getInsts]
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {![regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $points
}

# Cut the points into count parts and give the median of each
proc spare_sites {points count} {
  set n [llength $points]
  if {$count <= 1} {
    set xs [lsort -real [lmap p $points {lindex $p 0}]]
    set ys [lsort -real [lmap p $points {lindex $p 1}]]
    return [list [list [lindex $xs [expr {$n / 2}]] [lindex $ys [expr {$n / 2}]]]]
  }
  set xs [lsort -real [lmap p $points {lindex $p 0}]]
  set ys [lsort -real [lmap p $points {lindex $p 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {$n * $first / $count}]
  concat [spare_sites [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [spare_sites [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Build one cluster at x y (microns) and return its instances
proc spare_cluster {plan prefix x y clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height 0.27
  set insts {}

  # Tie cells first, each with a net of its own
  set ties {}
  foreach entry [dict get $plan tie] {
    lassign $entry type master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare tie cell $master_name is not in the library"
    }
    for {set k 1} {$k <= $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$k]
      set net [odb::dbNet_create $block ${prefix}_tied_$k]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
      lappend ties $net
      lappend insts $inst
    }
  }

  # The spares, their inputs spread over the tie nets in turn
  set turn 0
  foreach entry [dict get $plan mix] {
    lassign $entry type master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    for {set k 1} {$k <= $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${type}_$k]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [lindex $ties [expr {$turn % [llength $ties]}]]
          incr turn
        }
      }
      lappend insts $inst
    }
  }

  # Lay the cells out in two rows about the site; legalizing moves them
  # to the nearest free sites
  set width 0.0
  foreach inst $insts {
    set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
  }
  set row_width [expr {$width / 2.0}]
  set cx [expr {$x - $row_width / 2.0}]
  set cy $y
  foreach inst $insts {
    set w [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$cx + $w > $x + $row_width / 2.0 + 0.5} {
      set cx [expr {$x - $row_width / 2.0}]
      set cy [expr {$cy + $row_height}]
    }
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $inst setPlacementStatus PLACED
    set cx [expr {$cx + $w}]
  }
  return $insts
}

# Sites that cover what the regions left far from a spare
# Each site in turn goes to the placed cell farthest from every site so
# far, so that the clusters reach the cells that no unit region holds,
# such as port buffers at the die's edges.
proc spare_cover_sites {points sites count} {
  set far {}
  foreach point $points {
    lassign $point px py
    set best Inf
    foreach site $sites {
      lassign $site sx sy
      set best [expr {min($best, abs($px - $sx) + abs($py - $sy))}]
    }
    lappend far $best
  }
  set added {}
  for {set k 0} {$k < $count} {incr k} {
    set worst -1.0
    set index 0
    set at 0
    foreach distance $far {
      if {$distance > $worst} {
        set worst $distance
        set at $index
      }
      incr index
    }
    set site [lindex $points $at]
    flow_progress [format "cover site %d at %.1f %.1f um, %.1f um from the nearest site before it" [expr {$k + 1}] {*}$site $worst]
    lappend added $site
    lassign $site sx sy
    set updated {}
    foreach point $points distance $far {
      lassign $point px py
      lappend updated [expr {min($distance, abs($px - $sx) + abs($py - $sy))}]
    }
    set far $updated
  }
  return $added
}

# Build every cluster of the plan and write the list of spares
proc spare_build {plan clock_net list_file} {
  set all {}
  set out [open $list_file w]
  puts $out "# spare cells, written by the spare stage: name type master region cluster"
  set sites {}
  foreach region [dict get $plan regions] {
    lassign $region name count pattern
    if {$pattern eq "@cover"} {
      set region_sites [spare_cover_sites [spare_region_points .] $sites $count]
    } else {
      set points [spare_region_points $pattern]
      if {[llength $points] < $count} {
        error "spare region $name: [llength $points] placed cells match $pattern, fewer than its $count clusters"
      }
      set region_sites [spare_sites $points $count]
    }
    set sites [concat $sites $region_sites]
    set index 0
    foreach site $region_sites {
      incr index
      set prefix [format "spare_%s_c%02d" $name $index]
      lassign $site x y
      foreach inst [spare_cluster $plan $prefix $x $y $clock_net] {
        lappend all $inst
        regexp {^spare_[a-z0-9]+_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> type
        puts $out "[$inst getName]\t$type\t[[$inst getMaster] getName]\t$name\t$index"
      }
      flow_progress [format "spare cluster %s at %.1f %.1f um" $prefix $x $y]
    }
  }
  close $out
  return $all
}

# Hold the spares: gates and ties dont_touch, every spare FIRM
proc spare_hold {insts} {
  foreach inst $insts {
    $inst setPlacementStatus FIRM
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

# The nearest free spare of a type to x y (microns), for a metal-only change
# A spare is free while its output has no net.
proc spare_nearest {type x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[a-z0-9\]+_c\[0-9\]+_${type}_\[0-9\]+\$" $name]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
