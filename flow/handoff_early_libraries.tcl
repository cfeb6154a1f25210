set corner [lindex $argv 0]
set out_dir [lindex $argv 1]
file mkdir $out_dir

# the libraries of a model session
set libraries {}
proc read_liberty {file} {
  lappend ::libraries $file
}
source flow/handoff_libraries.tcl
rename read_liberty {}

# The kit gives each input pin a capacitance range, of which late analysis
# takes the upper end and early analysis the lower one. write_timing_model
# writes the late paths only, so the copies pin every capacitance to the lower
# end, and a late analysis on them sees the early loads.
set number {[0-9.eE+-]+}
set pin_capacitance [string map [list NUMBER $number] {(\n\s*)capacitance : NUMBER;\n\s*rise_capacitance : NUMBER;\n\s*rise_capacitance_range \((NUMBER), NUMBER\);\n\s*fall_capacitance : NUMBER;\n\s*fall_capacitance_range \((NUMBER), NUMBER\);}]

set reads {}
foreach library $libraries {
  set file [open [expr {[string match *.gz $library] ? "|gzip -dc $library" : $library}]]
  set text [read $file]
  close $file

  set ranges [regexp -all {capacitance_range} $text]
  if {!$ranges} {
    lappend reads $library
    continue
  }

  set matches [regexp -all -indices -inline $pin_capacitance $text]
  set pins [expr {[llength $matches] / 4}]
  if {2 * $pins != $ranges} {
    error "$library: $pins pins matched, but the file has $ranges capacitance ranges"
  }
  set early {}
  set start 0
  foreach {whole indent rise fall} $matches {
    set pad [string range $text {*}$indent]
    set rise [string range $text {*}$rise]
    set fall [string range $text {*}$fall]
    append early [string range $text $start [expr {[lindex $whole 0] - 1}]]
    append early "${pad}capacitance : [expr {min($rise, $fall)}];"
    append early "${pad}rise_capacitance : $rise;"
    append early "${pad}rise_capacitance_range ($rise, $rise);"
    append early "${pad}fall_capacitance : $fall;"
    append early "${pad}fall_capacitance_range ($fall, $fall);"
    set start [expr {[lindex $whole 1] + 1}]
  }
  append early [string range $text $start end]

  set copy $out_dir/[file tail [regsub {\.gz$} $library {}]]
  set file [open $copy w]
  puts -nonewline $file $early
  close $file
  lappend reads $copy
}

set file [open $out_dir/libraries.tcl w]
puts $file "# written by flow/handoff_early_libraries.tcl: the $corner libraries with early pin capacitances"
foreach library $reads {
  puts $file "read_liberty $library"
}
close $file
