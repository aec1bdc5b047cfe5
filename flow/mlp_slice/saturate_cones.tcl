# Store write cones of the patched slice

source [file join [file dirname [info script]] setup.tcl]
set cones_file $::env(CONES_FILE)
read_physical
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Registers, latches, clock gates and macros end a cone
proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back from each write data pin of every store
# A cell joins the cone of the first store that reaches it. The leaves
# are register, macro and port nets, named by their driver, since gate
# and net names differ from the signed-off netlist.
set out [open $cones_file w]
set stores 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $psum_macro} {
    continue
  }
  set name [$macro getName]
  if {![regexp {^(.*)\.u_sram\.u_macro$} $name -> store]} {
    error "no store above $name"
  }
  puts $out [list store $store $name]
  incr stores
  set cells {}
  set leaves {}
  set pending {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {wdata_in*} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$name/$pin has no net"
    }
    puts $out [list sink $name $pin [$net getName]]
    lappend pending $net
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "net [$net getName] has no driver"
      }
      lappend leaves [list leaf [$net getName] port [[lindex $ports 0] getName]]
      continue
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
      lappend leaves [list leaf [$net getName] pin [$inst getName] [[$driver getMTerm] getName]]
      continue
    }
    if {[lsearch -exact $cells $inst] >= 0} {
      continue
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$iterm isInputSignal]} {
        lappend pending $other
      }
    }
  }
  foreach leaf $leaves {
    puts $out $leaf
  }
  foreach inst $cells {
    puts $out [list cell [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $out [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    }
  }
  flow_progress "$store: [llength $cells] cells and [llength $leaves] leaves behind the write data"
}
close $out
if {$stores != 4} {
  error "found $stores stores, not 4"
}
