# Clock arrival at each flop of the top, slow corner, func mode
#
# Writes one line a flop: instance, master, arrival in ps (midway between
# the early and late rise arrival at CLK), and its location in um. The
# slices are timed from their slow views, so only the top's own flops
# are listed. ARRIVALS_STAGE names an earlier stage's database (default
# final); a stage without a SPEF is timed from placement estimates.
# ARRIVALS_PATHS may name flops whose worst setup path, with its clock
# paths expanded, is written beside the list (FILE.paths). ARRIVALS_TRACE
# may name flops whose clock path is walked from the CLK pin up to the
# clock port, one line a driving cell (FILE.trace): its instance, master,
# place in um, the fanout and length of the net that it drives (routed
# length on a routed stage, half perimeter before), and the early rise
# arrival at its output.
# flow/checks/clock_compare.py summarizes the list by unit,
# with the spare flops apart, and compares two layouts.

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/platform.tcl

set engine_dir $::env(ENGINE_DIR)
set slice_views $::env(SLICE_VIEWS)
set out_file $::env(ARRIVALS_FILE)
set stage final
if {[info exists ::env(ARRIVALS_STAGE)] && $::env(ARRIVALS_STAGE) ne ""} {
  set stage $::env(ARRIVALS_STAGE)
}

foreach lib [concat $slow_libs $macro_libs [list $slice_views/mlp_slice_slow.lib]] {
  read_liberty $lib
}
read_db $engine_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $flow_dir/mlp_engine/func.sdc
source $rc_script
if {[file exists $engine_dir/$stage.spef]} {
  read_spef $engine_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $out_file w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    error "flop [$inst getName] has no CLK pin"
  }
  set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %.1f %.3f %.3f" [$inst getName] $master $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr count
}
close $out
if {$count == 0} {
  error "no flop found"
}
if {[info exists ::env(ARRIVALS_PATHS)] && $::env(ARRIVALS_PATHS) ne ""} {
  set paths [open $out_file.paths w]
  foreach flop $::env(ARRIVALS_PATHS) {
    set pin [get_pins -quiet $flop/D]
    if {$pin eq ""} {
      error "flop $flop has no D pin"
    }
    with_output_to_variable text [list report_checks -path_delay max -through $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1]
    puts $paths $text
  }
  close $paths
}
if {[info exists ::env(ARRIVALS_TRACE)] && $::env(ARRIVALS_TRACE) ne ""} {
  set trace [open $out_file.trace w]
  puts $trace [format "%-60s %-22s %8s %8s %6s %8s %8s" driver master x_um y_um fanout wire_um early_ps]
  foreach flop $::env(ARRIVALS_TRACE) {
    set inst [[ord::get_db_block] findInst $flop]
    if {$inst eq "NULL"} {
      error "flop $flop not found"
    }
    puts $trace "# $flop"
    set iterm [$inst findITerm CLK]
    set level 0
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      # The net's length: its routed wire, or the half perimeter of its pins
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set length [expr {double([$wire getLength]) / $dbu}]
      } else {
        set xs {}
        set ys {}
        foreach term [$net getITerms] {
          set tbox [[$term getInst] getBBox]
          lappend xs [expr {([$tbox xMin] + [$tbox xMax]) / 2}]
          lappend ys [expr {([$tbox yMin] + [$tbox yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
      }
      set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq ""} {
        # Driven by the clock port
        puts $trace [format "%-60s %-22s %8s %8s %6d %8.1f %8s" "port [$net getName]" - - - $fanout $length -]
        break
      }
      set dinst [$driver getInst]
      lassign [$dinst getLocation] x y
      set pin [get_pins -quiet "[$dinst getName]/[[$driver getMTerm] getName]"]
      set early [get_property $pin arrival_min_rise]
      puts $trace [format "%-60s %-22s %8.3f %8.3f %6d %8.1f %8.1f" [$dinst getName] [[$dinst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $fanout $length $early]
      # Up through the driver's clock or data input
      set next ""
      foreach term [$dinst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set name [[$term getMTerm] getName]
          if {$name eq "CLK" || $name eq "A"} {
            set next $term
          }
        }
      }
      if {$next eq ""} {
        error "no clock input found on [$dinst getName]"
      }
      set iterm $next
      incr level
      if {$level > 40} {
        error "the clock path of $flop has over 40 levels"
      }
    }
  }
  close $trace
}
puts "clock arrivals: $count flops written to $out_file"
