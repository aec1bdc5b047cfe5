# Engine settings

set design mlp_engine
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $::env(BUILD_DIR)
set netlist $::env(NETLIST)

source $flow_dir/../lib/platform.tcl
source $flow_dir/../lib/stage.tcl
source $flow_dir/../lib/report.tcl
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/pins.tcl

# Slice views
set slice_master mlp_slice
set block_lefs [list $::env(SLICE_VIEWS)/mlp_slice.lef]
set block_slow_libs [list $::env(SLICE_VIEWS)/mlp_slice_slow.lib]
set block_fast_libs [list $::env(SLICE_VIEWS)/mlp_slice_fast.lib]
set sdc_files [dict create func $flow_dir/func.sdc shift $flow_dir/shift.sdc]

# Layers
# Signals use M2 to M7, and only M7 crosses the slices. M8 and M9 carry power.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers {M5 M7}

# Upper supply straps
# M8 straps of both supplies centred every 10.8 um. The M8 offset keeps M8
# out of both port strips, where a 1.6 um M8 strap barred the stacks of
# the other supply from the strip's M6 straps. The via stacks from M9 down
# to M6 have two cut columns of four, four and three cuts on V6, V7 and
# V8, whose 0.628 um landing on M7 stays within M7's 0.64 um width limit
# and shuts the tracks beside it over the whole slice, 0.868 um with the
# spacing. Three columns broke that limit in the deck.
set strap_width 1.6
set strap_pitch 21.6
set strap_offset 7.9
set stack_width 0.868

# Place the M9 straps
# The drop analysis feeds a block's current into each of its supply pins
# at the pin's middle and, for the slices, at both ends, so a strap
# stands at each such place that carries the most current. A slice's
# middle gets VSS with VDD 4.2 um to either side, and each code macro's
# middle VDD with VSS to either side. The die's edges get VDD outermost
# with VSS 4.2 um inside it. In the channel between slices 0 and 1, over
# the scale file, VDD stands at the middle and VSS 0.8 um inside each
# slice, with VDD 4.2 um beyond. Between these the supplies alternate at
# most 8.5 um apart. 4.2 um is the closest that the grid generator kept
# two straps. On a plain pattern every 8.1 um the slices' pins read 15 mV
# and the code macros 14.1 mV.
proc top_straps {} {
  global slice_master code_master strap_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set step 4.2

  # Keep each strap's centre and width inside the die
  set low [expr {$strap_width / 2 + 0.4}]
  set high [expr {$die_width - $strap_width - 0.2}]
  set fixed [list [list VDD $low] [list VSS [expr {$low + $step}]] [list VSS [expr {$high - $step}]] [list VDD $high]]

  # Find the slices' middles and the channel, and the code macros' middles
  set slice_middles {}
  set code_middles {}
  set west_edges {}
  set east_edges {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    if {$master eq $slice_master} {
      lappend slice_middles [expr {($left + $right) / 2}]
      lappend west_edges $left
      lappend east_edges $right
    } elseif {$master eq $code_master} {
      lappend code_middles [expr {($left + $right) / 2}]
    }
  }
  foreach middle [lsort -real -unique $slice_middles] {
    lappend fixed [list VDD [expr {$middle - $step}]] [list VSS $middle] [list VDD [expr {$middle + $step}]]
  }
  foreach middle [lsort -real -unique $code_middles] {
    lappend fixed [list VSS [expr {$middle - $step}]] [list VDD $middle] [list VSS [expr {$middle + $step}]]
  }
  set channel_west [lindex [lsort -real -unique $east_edges] 0]
  set channel_east [lindex [lsort -real -unique $west_edges] end]
  lappend fixed [list VDD [expr {$channel_west - 0.8 - $step}]] [list VSS [expr {$channel_west - 0.8}]] \
    [list VDD [expr {($channel_west + $channel_east) / 2}]] \
    [list VSS [expr {$channel_east + 0.8}]] [list VDD [expr {$channel_east + 0.8 + $step}]]
  set fixed [lsort -real -index 1 $fixed]

  # Fill the gaps with alternating straps
  set straps [list [lindex $fixed 0]]
  foreach west [lrange $fixed 0 end-1] east [lrange $fixed 1 end] {
    lassign $west west_net west_x
    lassign $east east_net east_x
    set span [expr {$east_x - $west_x}]
    if {$span < $step - 0.001} {
      error "supply straps $west and $east stand closer than $step um"
    }
    set count [expr {$west_net eq $east_net ? 1 : 0}]
    while {$span / ($count + 1) > 8.5 && $span / ($count + 3) >= $step} {
      incr count 2
    }
    for {set index 1} {$index <= $count} {incr index} {
      set net [expr {$index % 2 ? ($west_net eq "VDD" ? "VSS" : "VDD") : $west_net}]
      lappend straps [list $net [expr {$west_x + $index * $span / ($count + 1)}]]
    }
    lappend straps $east
  }
  return $straps
}

# Supply stack columns on M7
# Each stack's landing and the spacing beside it, widened to the global
# route's gcells, which are 0.57 um wide from the die's edge. The pins keep
# out of these columns and the global route closes them, so no gcell that
# holds a trunk is cut short by a stack.
set gcell_size 0.57
proc stack_columns {} {
  global stack_width gcell_size
  set columns {}
  foreach strap [top_straps] {
    set x [lindex $strap 1]
    set left [expr {$gcell_size * floor(($x - $stack_width / 2) / $gcell_size)}]
    set right [expr {$gcell_size * ceil(($x + $stack_width / 2) / $gcell_size)}]
    lappend columns [list $left $right]
  }
  return $columns
}

# Macros by master
set bank_master fakeram7_64x256
set code_master fakeram7_128x64
set scale_master fakeregfile_128x64

# Scan
# Chains 16 to 19 hold the top's own flops. The synchronizer's flops have
# no scan twin and stay off the chains.
set scan_in_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}
set scan_out_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set scan_excluded {u_reset_sync.*}

# Port nets over the slices
# Over a slice the top has M7 alone, so these nets run there from the pin
# to the spine and jog to their registers on M4 and M6 in the spine's
# rows. Estimated as lower-layer wires, they drew chains of repair
# buffers at both ends of the slice.
set trunk_layers M4-M7
proc trunk_nets {} {
  global slice_master
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach span $spans {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# Long nets in the spine and channels
# Nets whose pins lie over 100 um apart keep to M4 and above, where a
# wire is two to three times faster than on M2 and M3, and the repairs
# space their buffers for those layers.
set long_net_length 100.0
set long_net_layers M4-M7
proc long_nets {length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$length * $dbu}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $limit} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Chain links between the slices and the south edge
# Nets that join a scan port of the top to a scan pin of a slice, as
# {net driver_x driver_y load_x load_y} in microns.
proc scan_links {} {
  global slice_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set links {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getName] in {scan_en scan_mode}} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne $slice_master} {
        continue
      }
      set port [$bterm getBBox]
      set pin [$iterm getBBox]
      set ends [list [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}] [expr {([$port yMin] + [$port yMax]) / 2.0 / $dbu}] \
        [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
      if {[$bterm getIoType] eq "OUTPUT"} {
        set ends [concat [lrange $ends 2 3] [lrange $ends 0 1]]
      }
      lappend links [concat [list [$net getName]] $ends]
    }
  }
  return $links
}
