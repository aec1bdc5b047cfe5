# Engine floorplan

source [file join [file dirname [info script]] setup.tcl]
load_netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops for their scan twins
scan_swap $scan_twins scan_en $scan_excluded

# Size the die from the slices
# Two slices and a channel across, and two slices, the spine and the two
# port strips up. The channel makes the east slices start on a multiple
# of 0.432 um, so their pins meet the top's M3 and M5 tracks. The spine
# holds the tallest macro, 46.8 um, in a band at its middle. Its height
# is sized for about 11,600 um2 of the top's cells after the clock tree,
# with the port registers and the deeper collector, at 60% of its rows,
# and is a whole number of row pairs.
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set grid_x 0.432
set channel [expr {$grid_x * ceil(($slice_width + 9.9) / $grid_x) - $slice_width}]
set strip 5.4
set band 46.8
set spine 99.9
set width [expr {2 * $slice_width + $channel}]
set height [expr {2 * $strip + 2 * $slice_height + $spine}]
set spine_y [expr {$strip + $slice_height}]
flow_progress "die $width x $height um, channel $channel um, spine $spine um, aspect [format %.3f [expr {$height / $width}]]"
# The rows stop one row short of the north and south edges. A rail on the
# die's edge gets no vias to the straps, and the north row's ground rail,
# under the port buffers, read 122 mV of drop fed along the rail alone.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
# Slices 0 and 1 stand above the spine with their pins on their south
# edge, and slices 2 and 3 below it, mirrored, with their pins on their
# north edge, so each pin has the same x in both copies.
set east_x [expr {$slice_width + $channel}]
set north_y [expr {$spine_y + $spine}]
set slice_places [dict create \
  0 [list 0 $north_y R0] \
  1 [list $east_x $north_y R0] \
  2 [list 0 $strip MX] \
  3 [list $east_x $strip MX]]
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  lassign [dict get $slice_places $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set slices $index $inst
  flow_progress "slice $index [$inst getName] at $x $y $orientation"
}

# Place the spine macros
# The band runs west to east as two h banks, two columns of activation
# code macros, the scale file, two more code columns and two h banks.
# Every macro west of the scale file turns its pin edge east and every
# one east of it turns it west, all toward the broadcast registers at
# the centre, each facing a channel of its own.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  lmap item [lsort -dictionary -index 0 $found] { lindex $item 1 }
}
proc snap {value step} {
  expr {$step * round($value / $step)}
}
set banks [macros_of $bank_master]
set codes [macros_of $code_master]
set scales [macros_of $scale_master]
set columns [list \
  [list [lindex $banks 0]] \
  [list [lindex $banks 1]] \
  [lrange $codes 0 1] \
  [lrange $codes 2 3] \
  $scales \
  [lrange $codes 4 5] \
  [lrange $codes 6 7] \
  [list [lindex $banks 2]] \
  [list [lindex $banks 3]]]
set used 0.0
foreach column $columns {
  set used [expr {$used + double([[[lindex $column 0] getMaster] getWidth]) / $dbu}]
}
set gap [expr {($width - $used) / ([llength $columns] - 1)}]
set band_y [expr {$spine_y + ($spine - $band) / 2}]

# Keep stacked macros 0.96 um apart, since abutted obstructions and
# supply bars count against the layout in the router's check
set stack_gap 0.96
set x 0.0
set index 0
foreach column $columns {
  set master [[lindex $column 0] getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set orientation [expr {$index <= 4 ? "MY" : "R0"}]
  set stack_height [expr {[llength $column] * ($macro_height + $stack_gap) - $stack_gap}]
  set y [expr {$band_y + ($band - $stack_height) / 2}]
  foreach inst $column {
    set place [list [format %.3f [snap $x 0.054]] [format %.3f [snap $y 0.048]]]
    place_macro -macro_name [$inst getName] -location $place -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    flow_progress "[$master getName] [$inst getName] at $place $orientation"
    set y [expr {$y + $macro_height + $stack_gap}]
  }
  set x [expr {$x + $macro_width + $gap}]
  incr index
}

# Give the weight ingress its rows
# The ingress registers of all four slices take the spine's north rows,
# those of slices 0 and 2 under slice 0 and those of 1 and 3 under slice
# 1, so every weight trunk ends after its one crossing of a slice. A trunk
# on to the south rows for slices 2 and 3 ran 205 um from a port driver,
# with edges of up to 376 ps at the register. The registers of slices 2
# and 3 drive the spine's height to their slice instead, which their own
# cells can buffer. The rows guide the first placement only.
set ingress [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {[regexp {^u_weight_ingress\.slice_weight\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    dict lappend ingress [expr {($bit / 544) % 2 ? "east" : "west"}] $inst
  }
}
set ingress_rows 8.1
set low [expr {$spine_y + $spine - $ingress_rows}]
dict for {side members} $ingress {
  set x [expr {$side eq "west" ? 0 : $east_x}]
  set region [odb::dbRegion_create $block ingress_$side]
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($x + $slice_width) * $dbu)}] [expr {round(($low + $ingress_rows) * $dbu)}]
  set group [odb::dbGroup_create $region ingress_$side]
  foreach inst $members {
    $group addInst $inst
  }
  flow_progress "$side ingress: [llength $members] registers in the rows from $low um"
}

# Give the activation code write registers the rows below the ingress
# They take each act_data bit from its trunk, so they stand under the
# pins, those of bits 0 to 131 under slice 0 and the rest under slice 1.
# Placed by the code macros at the band, 90 um on from the trunk's end,
# the port paths missed by 14 ps.
set code_writes [dict create west {} east {}]
foreach inst [$block getInsts] {
  if {[regexp {^u_activation_buffer\.code_write_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    dict lappend code_writes [expr {$index % 256 < 132 ? "west" : "east"}] $inst
  }
}
set code_rows 5.4
set code_low [expr {$low - $code_rows}]
dict for {side members} $code_writes {
  set x [expr {$side eq "west" ? 0 : $east_x}]
  set region [odb::dbRegion_create $block code_write_$side]
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($code_low * $dbu)}] \
    [expr {round(($x + $slice_width) * $dbu)}] [expr {round($low * $dbu)}]
  set group [odb::dbGroup_create $region code_write_$side]
  foreach inst $members {
    $group addInst $inst
  }
  flow_progress "$side code writes: [llength $members] registers in the rows from $code_low um"
}

# Give the partial-sum output stage the south rows
# Its two output slots (1,024 registers) and the select copies drive the
# south pins over slices 2 and 3. Spread over the whole spine with the
# collector's queue, some stood north of the macro band, 200 um from their
# pins.
set outputs {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_psum_collector.slot\[*} $name] || [string match {u_psum_collector.shown_select\[*} $name]} {
    lappend outputs $inst
  }
}
set region [odb::dbRegion_create $block psum_output]
odb::dbBox_create $region 0 [expr {round($spine_y * $dbu)}] [expr {round($width * $dbu)}] [expr {round($band_y * $dbu)}]
set group [odb::dbGroup_create $region psum_output]
foreach inst $outputs {
  $group addInst $inst
}
flow_progress "partial-sum output stage: [llength $outputs] registers in the rows from $spine_y to $band_y um"

# Place the north pins
# Each weight bit aims at the x of the slice pin that it feeds, so its M7
# trunk over slice 0 or 1 runs down to its ingress register and on to
# that pin. Slices 0 and 2 share the west half, and 1 and 3 the east
# half. The activation bits aim at the slices' own activation pins, over
# the middle of slices 0 and 1.
set north {}
set south {}
set centre {}
set middle [expr {$width / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^wt_data\[(\d+)\]$} $name -> bit]} {
    set inst [dict get $slices [expr {$bit / 544}]]
    lappend north [list $name [block_pin_x $inst "wt_data\[[expr {$bit % 544}]\]"]]
  } elseif {[regexp {^act_data\[(\d+)\]$} $name -> bit]} {
    set inst [dict get $slices [expr {$bit < 132 ? 0 : 1}]]
    lappend north [list $name [block_pin_x $inst $name]]
  } elseif {$name in {wt_valid wt_ready act_valid act_ready}} {
    lappend north [list $name $middle]
  } elseif {[regexp {^psum_data\[(\d+)\]$} $name -> bit]} {
    set inst [dict get $slices [expr {$bit / 128}]]
    lappend south [list $name [block_pin_x $inst "psum_data\[[expr {$bit % 128}]\]"]]
  } else {
    lappend centre $name
  }
}

# Spread the pins over each slice in the order of their targets
# Two trunks stand over each weight pin of slices 0 and 1, one for that
# slice and one for the slice below the spine, which filled the M7
# tracks there and left them empty over the partial-sum pins. Spread
# evenly over the tracks that the supply stacks leave free, the trunks
# take about 60% of them everywhere and jog in the spine's rows to their
# registers.
set stack_margin 0.05
set stacks {}
foreach column [stack_columns] {
  lassign $column left right
  lappend stacks [list [expr {$left - $stack_margin}] [expr {$right + $stack_margin}]]
}
proc spread_pins {items low high stacks edge} {

  # List the free stretches of the edge over this slice
  set free {}
  set start [expr {$low + 1.0}]
  foreach stack $stacks {
    lassign $stack left right
    if {$right <= $start || $left >= $high - 1.0} {
      continue
    }
    if {$left > $start} {
      lappend free [list $start $left]
    }
    set start $right
  }
  lappend free [list $start [expr {$high - 1.0}]]
  set length 0.0
  foreach stretch $free {
    set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
  }

  # Give each pin an equal share of the free length
  set members [lsort -real -index 1 [lmap item $items {
    expr {[lindex $item 1] > $low && [lindex $item 1] < $high ? $item : [continue]}
  }]]
  set step [expr {$length / [llength $members]}]
  set index 0
  set shift 0.0
  set spread {}
  foreach item $members {
    set along [expr {($index + 0.5) * $step}]
    foreach stretch $free {
      lassign $stretch left right
      if {$along <= $right - $left} {
        set x [expr {$left + $along}]
        break
      }
      set along [expr {$along - ($right - $left)}]
    }
    set shift [expr {max($shift, abs($x - [lindex $item 1]))}]
    lappend spread [list [lindex $item 0] $x]
    incr index
  }
  flow_progress "[llength $members] $edge pins over x [format %.1f $low] to [format %.1f $high], [format %.1f $shift] um from their targets at most"
  return $spread
}
set columns [list [list 0 $slice_width] [list $east_x $width]]
set spread {}
foreach column $columns {
  lappend spread {*}[spread_pins $north {*}$column $stacks north]
}
foreach item $north {
  if {[lindex $item 1] == $middle} {
    lappend spread $item
  }
}
place_edge_pins $spread north $pin_layers 2

# Place the south pins
# Partial sums leave under the slice that made them, and the clock,
# reset, scan and register ports stand at the centre, where the clock
# climbs the channel between slices 2 and 3. The centre group is spread
# evenly about the middle, one pin for every 0.064 um, which is two
# tracks on M5 and M7 in turn. Started at the middle, it ran past the
# channel and put its east pins over slice 3.
set spread {}
foreach column $columns {
  lappend spread {*}[spread_pins $south {*}$column $stacks south]
}
set centre [lsort -dictionary $centre]
set count [llength $centre]
set index 0
foreach name $centre {
  lappend spread [list $name [expr {$middle + ($index - ($count - 1) / 2.0) * 0.064}]]
  incr index
}
place_edge_pins $spread south $pin_layers 2

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 1.08

# Keep logic in the spine
# The channels and the port strips take repeaters and the clock trunk
# only. Left open, they drew the collector and a thousand repair buffers
# into the north channel, where its vertical tracks ran out. Soft
# blockages keep the placer out and leave them to later buffers.
set outside [list \
  [list $slice_width $north_y $east_x [expr {$height - $strip}]] \
  [list $slice_width $strip $east_x $spine_y] \
  [list 0 [expr {$height - $strip}] $width $height] \
  [list 0 0 $width $strip]]
foreach box $outside {
  create_blockage -region $box -soft
}

# Report the spine's share of rows
set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {double([$box yMin]) / $dbu}]
  if {$y >= $spine_y && $y < $spine_y + $spine} {
    set spine_rows [expr {$spine_rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
set cells [dict get [cell_figures] area_um2]
flow_progress "spine rows [format %.0f $spine_rows] um2, top cells $cells um2 ([format %.0f [expr {100 * $cells / $spine_rows}]]%)"

report_stage floorplan
save_stage floorplan
