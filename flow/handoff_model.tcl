set corner $::env(MODEL_CORNER)
source flow/final_paths.tcl
set paths $::env(MODEL_PATHS)
if {$paths ni {late early}} {
  error "MODEL_PATHS is $paths, not late or early"
}
if {$paths eq "early"} {
  source $handoff/early_libraries_[string tolower $corner]/libraries.tcl
} else {
  source flow/handoff_libraries.tcl
}
read_db $final_dir/final.odb

# the kit has one set of extraction rules, so every corner reads the same SPEF
read_spef $final_dir/final.spef

# The model is written from func.sdc without its driving cells, loads and
# derates. A driving cell or a load would be counted into every arc and then
# again by the chip, and write_timing_model leaves derates out in any case.
# The inputs take the transitions that the driving cells give instead.
set ::clock_tree_built 1
read_sdc $handoff/func_model.sdc
source constraints/func_reset_outputs.sdc
set cell [final_path HANDOFF_NAME pasodoble_feq]
set name ${cell}_[string tolower $corner]
read_sdc $handoff/${name}_transitions.sdc
set library $name
if {$paths eq "early"} {
  set library ${name}_early
}

write_timing_model -library_name $library -cell_name $cell $handoff/$library.lib.tmp
set file [open $handoff/$library.lib.tmp]
set body [read $file]
close $file

# pieces of a written model, each a timing group with its pin, related pin
# and type, or a line outside the groups
proc model_pieces {text} {
  set pieces {}
  set pin {}
  set group {}
  foreach line [split $text \n] {
    regexp {^    pin\("(.*)"\) \{$} $line -> pin
    if {$line eq "      timing() \{"} {
      set group [list $line]
    } elseif {[llength $group]} {
      lappend group $line
      if {$line eq "      \}"} {
        set group [join $group \n]
        set related {}
        set type {}
        regexp {related_pin : "([^"]*)"} $group -> related
        regexp {timing_type : (\w+)} $group -> type
        lappend pieces [list $pin $related $type $group]
        set group {}
      }
    } else {
      lappend pieces [list {} {} {} $line]
    }
  }
  return $pieces
}

# Even on early loads, a late path takes the slowest of a cell's conditional
# arcs and the largest of its merged transitions, so a clock-to-output arc
# as written lies above the early path: at SS, 7.8 ps on ring_out_data[2],
# whose clock passes the scan clock multiplexer. Each early arc is moved by
# the difference between the early and the late arrival at its output, for
# each edge, as this session times the output at the model's input
# transitions; the load dependence stays that of the written arc.
proc early_arc {pin related group} {
  set clock [get_clocks -quiet $related]
  if {[llength $clock] != 1} {
    error "the early model's arc to $pin starts at $related, which is no clock"
  }
  set shift {}
  foreach edge {rise fall} {
    foreach side {min max} {
      set ends [find_timing_paths -unconstrained -path_delay $side -from $clock -${edge}_to [get_ports $pin] -group_path_count 1]
      if {[llength $ends] != 1} {
        error "no $side path from $related to a $edge at $pin"
      }
      set arrival($side) [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    }
    dict set shift $edge [expr {$arrival(min) - $arrival(max)}]
    if {[dict get $shift $edge] > 0.0} {
      error "the early arrival at $pin ($edge) is later than the late one"
    }
  }
  set table {}
  set moved 0
  set lines {}
  foreach line [split $group \n] {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      set delta [dict get $shift [string range $table 5 end]]
      set values [join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $delta}]}] ,]
      set line $head$values$tail
      incr moved
    } elseif {[string match {*values(*} $line]} {
      if {$table in {cell_rise cell_fall}} {
        error "a table of the arc to $pin has values the early model cannot read: $line"
      }
    }
    lappend lines $line
  }
  if {$moved != 2} {
    error "the early arc to $pin has $moved delay tables, not 2"
  }
  puts [format "early arc %s from %s moved %.2f ps (rise) and %.2f ps (fall)" $pin $related [dict get $shift rise] [dict get $shift fall]]
  return [join $lines \n]
}

# The early session's hold constraints at the inputs would pair the early
# data path with a capture clock that also has early capacitances, which is
# optimistic by the clock tree's spread. The late session's hold analysis
# already pairs the early data path with the late clock, as flat timing does,
# so the early model takes every setup and hold group from the late model.
if {$paths eq "early"} {
  set file [open $handoff/$name.lib]
  set late_checks {}
  foreach piece [model_pieces [read $file]] {
    lassign $piece pin related type group
    if {[regexp {^(setup|hold)_} $type]} {
      dict set late_checks [list $pin $related $type] $group
    }
  }
  close $file

  set lines {}
  set replaced 0
  set shifted 0
  foreach piece [model_pieces $body] {
    lassign $piece pin related type group
    if {[regexp {^(setup|hold)_} $type]} {
      set key [list $pin $related $type]
      if {![dict exists $late_checks $key]} {
        error "the early model has a $type check on $pin that the late model lacks"
      }
      set group [dict get $late_checks $key]
      incr replaced
    } elseif {$type in {rising_edge falling_edge}} {
      set group [early_arc $pin $related $group]
      incr shifted
    }
    lappend lines $group
  }
  if {$replaced != [dict size $late_checks]} {
    error "the early model has $replaced of the late model's [dict size $late_checks] setup and hold groups"
  }
  if {$shifted != [llength [all_outputs]]} {
    error "the early model has $shifted clock-to-output arcs for [llength [all_outputs]] outputs"
  }
  set body [join $lines \n]
}

set file [open $handoff/$library.lib w]
puts $file "/* written by flow/handoff_model.tcl from the final database at $corner, without on-chip"
puts $file "   variation, so the chip applies its own derates to these arcs."
if {$paths eq "early"} {
  puts $file "   This is the early model, for hold and other min analysis, to be read with -min beside"
  puts $file "   the late model $name.lib. Its output arcs, clock tree paths and pin capacitances come"
  puts $file "   from copies of the cell libraries in which every pin capacitance is the lower end of its"
  puts $file "   range, as early analysis takes it. Its setup and hold groups are the late model's."
  puts $file "   Each clock-to-output delay table is moved by the difference between the early and"
  puts $file "   the late arrival at the output in that session, since the written arcs are late paths."
} else {
  puts $file "   This is the late model, for setup and other max analysis. Hold needs the early model"
  puts $file "   ${name}_early.lib beside it, read with -min, because the arcs here are the late paths."
}
puts $file "   The inputs are characterized at the transitions of ${name}_transitions.sdc. */"
puts -nonewline $file $body
close $file
file delete $handoff/$library.lib.tmp
if {$paths eq "early"} {
  exit
}

# the budgets in func.sdc count from the mean clock arrival at the block's
# registers, which the chip needs beside the model
set arrivals [open $handoff/${name}_clocks.txt w]
foreach clock {core_clk ring_clk} {
  puts $arrivals [format "%s %.1f ps" $clock [mean_clock_arrival $clock]]
}
close $arrivals
