# Run table row

lassign $argv table level metrics
set columns {run level stage wns_ps tns_ps hold_ps overflow drc area_um2 cells utilization slvt_pct commit}

# Read the stage's figures
set figures [dict create overflow - drc -]
set in [open $metrics]
foreach line [split [read $in] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $in

# Number the run by the rows of its level
set rows {}
if {[file exists $table]} {
  set in [open $table]
  set rows [lrange [split [string trim [read $in]] \n] 1 end]
  close $in
}
set count 1
foreach row $rows {
  if {[lindex [split $row ,] 1] eq $level} {
    incr count
  }
}

# Write the row
set flavoured [expr {[dict get $figures vt_L] + [dict get $figures vt_SL] + [dict get $figures vt_R]}]
dict set figures run $level.$count
dict set figures level $level
dict set figures hold_ps [dict get $figures hold_slack_ps]
dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $figures vt_SL] / $flavoured}]]
dict set figures commit [exec git describe --always --dirty]
set out [open $table a]
if {![llength $rows] && (![file exists $table] || [file size $table] == 0)} {
  puts $out [join $columns ,]
}
puts $out [join [lmap column $columns { dict get $figures $column }] ,]
close $out
puts "recorded run $level.$count from $metrics"
