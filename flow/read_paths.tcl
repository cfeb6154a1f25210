set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage $::env(PATHS_STAGE)
read_db $flow_dir/$stage.odb
source flow/timing.tcl

# once the tree is built the clocks propagate and the port budgets follow it
set clocks ideal
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  set clocks propagated
}

# routed stages by their extracted parasitics, the others by estimate
if {[file exists $flow_dir/$stage.spef]} {
  read_spef -corner slow $flow_dir/$stage.spef
  puts "paths of $stage at SS: parasitics from $stage.spef, $clocks clocks"
} else {
  estimate_parasitics -placement
  puts "paths of $stage at SS: parasitics estimated from placement, $clocks clocks"
}

# the worst path as slack, startpoint and endpoint, read at once, since a
# later search frees the path
proc worst {from to} {
  set arguments [list -path_delay max -scenes slow -group_path_count 1]
  foreach {flag objects} [list -from $from -to $to] {
    if {$objects eq "all"} {
      continue
    }
    if {[llength $objects] == 0} {
      error "no objects for $flag"
    }
    lappend arguments $flag $objects
  }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  if {$path eq ""} {
    error "no path from [llength $from] to [llength $to] objects"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worse {first second} {
  return [expr {[lindex $second 0] < [lindex $first 0] ? $second : $first}]
}

# buffer read data, each macro to the engine's load register
set load_word [get_cells u_fft.load_word*]
set buffers {}
foreach cell [get_cells -filter "ref_name == fakeram_256x128" *] {
  lappend buffers [get_full_name $cell]
}
set read_worst {}
foreach buffer [lsort -dictionary $buffers] {
  set path [worst [get_cells $buffer] $load_word]
  puts [format "buffer read  %-48s %8.1f ps" $buffer [lindex $path 0]]
  set read_worst [expr {$read_worst eq "" ? $path : [worse $read_worst $path]}]
}

# stream select into the load register
set select_worst [worst [get_cells u_fft.engine_desc*] $load_word]

# bank loop: out of the banks, through the permute, butterfly and
# multiplier registers, back into the banks
set banks [get_cells -filter "ref_name == fakeram_256x64" u_fft.*]
set loop_worst [worst $banks all]
set loop_worst [worse $loop_worst [worst all [get_cells {u_fft.permuted* u_fft.held* u_fft.a_half* u_fft.u_bfly.*}]]]
set loop_worst [worse $loop_worst [worst all [get_pins -of_objects $banks -filter "direction == input"]]]

foreach {name path} [list "buffer read" $read_worst "stream select" $select_worst "bank loop" $loop_worst] {
  lassign $path slack from to
  puts [format "%-14s %8.1f ps  %s -> %s" $name $slack $from $to]
}
foreach path [list $read_worst $select_worst $loop_worst] {
  report_checks -path_delay max -scenes slow -from [lindex $path 1] -to [lindex $path 2] -fields {fanout cap slew}
}

# ten worst endpoints
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_worst_slack -max
report_tns -max
