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
# holds the tallest macro, 46.8 um, with 9 um of rows above and below.
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$slice getWidth]) / $dbu}]
set slice_height [expr {double([$slice getHeight]) / $dbu}]
set grid_x 0.432
set channel [expr {$grid_x * ceil(($slice_width + 9.9) / $grid_x) - $slice_width}]
set strip 5.4
set band 46.8
set band_rows 9.0
set spine [expr {$band + 2 * $band_rows}]
set width [expr {2 * $slice_width + $channel}]
set height [expr {2 * $strip + 2 * $slice_height + $spine}]
set spine_y [expr {$strip + $slice_height}]
flow_progress "die $width x $height um, channel $channel um, spine $spine um"
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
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
set band_y [expr {$spine_y + $band_rows}]
set x 0.0
set index 0
foreach column $columns {
  set master [[lindex $column 0] getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set orientation [expr {$index <= 4 ? "MY" : "R0"}]
  set stack_height [expr {[llength $column] * $macro_height}]
  set y [expr {$band_y + ($band - $stack_height) / 2}]
  foreach inst $column {
    set place [list [format %.3f [snap $x 0.054]] [format %.3f [snap $y 0.048]]]
    place_macro -macro_name [$inst getName] -location $place -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    flow_progress "[$master getName] [$inst getName] at $place $orientation"
    set y [expr {$y + $macro_height}]
  }
  set x [expr {$x + $macro_width + $gap}]
  incr index
}

# Give the weight ingress its rows
# Each slice's 544 ingress registers take the spine rows beside that
# slice's pin edge, across the slice's width, so the port wire drops
# straight down M7 and the register drives the slice pin next to it. The
# rows guide the first placement only, and no other cells may use them in it.
set ingress [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_weight_ingress\.slice_weight\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    dict lappend ingress [expr {$bit / 544}] $inst
  }
}
dict for {index members} $ingress {
  lassign [dict get $slice_places $index] x y orientation
  set low [expr {$orientation eq "R0" ? $spine_y + $spine - $band_rows : $spine_y}]
  set region [odb::dbRegion_create $block ingress$index]
  odb::dbBox_create $region [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($x + $slice_width) * $dbu)}] [expr {round(($low + $band_rows) * $dbu)}]
  set group [odb::dbGroup_create $region ingress$index]
  foreach inst $members {
    $group addInst $inst
  }
  flow_progress "slice $index ingress: [llength $members] registers in the rows from $low um"
}

# Place the north pins
# Each weight bit stands at the x of the slice pin that it feeds, so its
# M7 trunk over slice 0 or 1 runs straight down to its ingress register
# and on to that pin. Slices 0 and 2 share the west half, and 1 and 3 the
# east half. The activation bits stand at the x of the slices' own
# activation pins, over the middle of slices 0 and 1.
set north {}
set south {}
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
    lappend south [list $name $middle]
  }
}
place_edge_pins $north north $pin_layers 2

# Place the south pins
# Partial sums leave under the slice that made them, and the clock,
# reset, scan and register ports stand at the centre, where the clock
# climbs the channel between slices 2 and 3.
place_edge_pins $south south $pin_layers 2

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 1.08

report_stage floorplan
save_stage floorplan
