# The hold ECO's own reading of its result, before sign-off's: every slack
# table (flow/hold_eco_slack.tcl) named in HOLD_ECO_TABLES holds no hold
# slack under +6 ps, and func at SS no setup slack under +9 ps, the targets
# of release 1.1. A table that is missing or has an unread line fails.
proc table_rows {file} {
  set handle [open $file]
  set rows {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match "#*" $line] || [string match "side\t*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "hold eco check: unread line in $file: $line"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

set failed 0
foreach file $::env(HOLD_ECO_TABLES) {
  set handle [open $file]
  set first [gets $handle]
  close $handle
  if {![regexp {^# hold_eco_slack.tcl: mode (\S+), corner (\S+),} $first -> mode corner]} {
    error "hold eco check: $file is no slack table"
  }
  set rows [table_rows $file]
  foreach row $rows {
    lassign $row side slack end start group
    set bound [expr {$side eq "min" ? 6.0 : ($mode eq "func" && $corner eq "ss" ? 9.0 : -inf)}]
    if {$slack < $bound} {
      puts [format "hold eco check: %s %s %s slack %.3f ps at %s (%s) under %.1f ps" $mode $corner $side $slack $end $group $bound]
      incr failed
    }
  }
  puts "hold eco check: $mode $corner, [llength $rows] endpoints read"
}
if {$failed} {
  puts "hold eco check: FAIL, $failed endpoints under the bounds"
  exit 1
}
puts "hold eco check: PASS"
exit 0
