lassign $argv mode from to top
source flow/final_paths.tcl
set cell [final_path HANDOFF_NAME pasodoble_feq]
file mkdir $to
foreach name [list $cell.lef ${cell}_keepout.txt ${cell}_keepout.tcl] {
  file copy -force $from/$name $to/$name
}
set file [open $to/$cell.lef]
set lines [split [read $file] \n]
close $file

switch $mode {
  order {
    # wt_valid and wt_last trade places
    set first [lsearch -exact $lines "  PIN wt_valid"]
    set second [lsearch -exact $lines "  PIN wt_last"]
    set first_rect [lsearch -start $first -regexp $lines {^\s*RECT}]
    set second_rect [lsearch -start $second -regexp $lines {^\s*RECT}]
    set swapped [lindex $lines $first_rect]
    lset lines $first_rect [lindex $lines $second_rect]
    lset lines $second_rect $swapped
  }
  keepout {
    # the M5 keep-out 1 um narrower on its east side
    set at [expr {[lsearch -exact $lines "  OBS"] + 1}]
    set at [lsearch -start $at -exact $lines "    LAYER M5 ;"]
    regexp {RECT (\S+) (\S+) (\S+) (\S+) ;} [lindex $lines $at+1] -> x0 y0 x1 y1
    lset lines $at+1 [format "      RECT %s %s %.3f %s ;" $x0 $y0 [expr {$x1 - 1.0}] $y1]
  }
  name {
    # the macro under the database's top name, as written before the rename
    if {$top eq "" || $top eq $cell} {
      error "the name spoil needs a top name other than $cell"
    }
    set lines [lmap line $lines {regsub "^(MACRO|  FOREIGN|END) $cell\\M" $line "\\1 $top"}]
  }
  default {
    error "unknown spoil $mode, the modes are order, keepout and name"
  }
}
set file [open $to/$cell.lef w]
puts -nonewline $file [join $lines \n]
close $file
