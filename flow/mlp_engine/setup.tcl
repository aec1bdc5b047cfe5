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
# M8 straps of both supplies centred every 10.8 um, and M9 straps every
# 8.1 um, placed alike at both die edges. The M8 offset keeps M8 out of
# both port strips, where a 1.6 um M8 strap barred the stacks of the
# other supply from the strip's M6 straps. The via stacks from M9 down to
# M6 have three cut columns, a 0.968 um landing on M7 that shuts the
# tracks beside it over the whole slice, 1.208 um with the spacing.
set strap_width 1.6
set strap_pitch 21.6
set strap_offset 7.9
set top_pitch 16.2
set top_offset 3.996
set stack_width 1.208

# Supply stack columns on M7
# Each stack's landing and the spacing beside it, widened to the global
# route's gcells, which are 0.57 um wide from the die's edge. The pins keep
# out of these columns and the global route closes them, so no gcell that
# holds a trunk is cut short by a stack.
set gcell_size 0.57
proc stack_columns {die_width} {
  global top_offset top_pitch stack_width gcell_size
  set columns {}
  for {set x $top_offset} {$x < $die_width} {set x [expr {$x + $top_pitch / 2}]} {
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
