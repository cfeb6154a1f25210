set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_DIR)
set figures $::env(FLAT_FIGURES)
source flow/handoff_libraries.tcl
source flow/final_paths.tcl
set cell_name [final_path HANDOFF_NAME pasodoble_feq]

# port groups by interface, each with its direction, clock and the budgets
# of func.sdc in ps
set groups {
  weight_in  input  core_clk {{wt_data[*] wt_valid wt_last} 560}
  ready_in   input  core_clk {rs_ready 620 eq_ready 500}
  weight_out output core_clk {wt_ready 560}
  reference  output core_clk {{rs_data[*] rs_valid rs_last} 620}
  equalized  output core_clk {{eq_data[*] eq_valid eq_last} 500}
  ring_in    input  ring_clk {{ring_in_data[*] ring_in_frame} 4000}
  ring_out   output ring_clk {{ring_out_data[*] ring_out_frame} 4000}
}

proc worst_slack {direction budgets check} {
  set ports [concat {*}[dict keys $budgets]]
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $from_to [get_ports $ports] -path_delay $check -group_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [get_property [lindex $ends 0] slack]]
}

# Flat: the final netlist with its SPEF, the whole of func.sdc and the
# reset false path of the model session. The models carry no on-chip
# variation, because write_timing_model leaves set_timing_derate out, so the
# slacks compared are taken without derates and the derated ones are kept
# beside them. The budgets count from a register near the mean clock
# arrival, whose early and late arrival the model side adds to the budgets.
if {$side eq "flat"} {
  read_db $final_dir/final.odb
  read_spef $final_dir/final.spef
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  source constraints/func_reset_outputs.sdc
  set out [open $figures w]
  foreach {group direction clock budgets} $groups {
    foreach check {max min} {
      puts $out "derated $group $check [worst_slack $direction $budgets $check]"
    }
  }

  unset_timing_derate
  sta::worst_slack_cmd max
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set clock [lindex [split $key ,] 0]
    set vertex [lindex [$pin vertices] 0]
    foreach check {min max} {
      dict for {edge seconds} [::clock_arrival::edges $vertex rise $check] {
        if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
          puts $out "arrival $clock $check [format %.3f [sta::time_sta_ui $seconds]]"
        }
      }
    }
  }
  foreach {group direction clock budgets} $groups {
    foreach check {max min} {
      puts $out "slack $group $check [worst_slack $direction $budgets $check]"
    }
  }
  close $out
  exit
}

# model: the block as one cell of a wrapper with the same ports, with the
# late model for max analysis and the early one for min, as the chip reads
# them. The late one must be read first, because the early cell is bound to
# the cell of that name which is already loaded.
set model $::env(MODEL_LIB)
set early_model $::env(EARLY_MODEL_LIB)
read_liberty -max $model
read_liberty -min $early_model
set cell [lindex [get_lib_cells -quiet */$cell_name] 0]
if {$cell eq ""} {
  puts "timing_model_check: FAIL, [file tail $model] has no cell $cell_name"
  exit 1
}
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  set bit -1
  regexp {^(\w+)\[([0-9]+)\]$} $name -> name bit
  dict set directions $name [get_property $pin direction]
  dict set widths $name [expr {max($bit, [expr {[dict exists $widths $name] ? [dict get $widths $name] : -1}])}]
}
set verilog [open $work/wrapper_$corner.v w]
puts $verilog "module ${cell_name}_wrapper ("
puts $verilog "  [join [dict keys $directions] ",\n  "]"
puts $verilog ");"
dict for {name direction} $directions {
  set top [dict get $widths $name]
  puts $verilog "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
}
puts $verilog "  $cell_name u_block ("
puts $verilog "    [join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] ",\n    "]"
puts $verilog "  );"
puts $verilog "endmodule"
close $verilog
read_verilog $work/wrapper_$corner.v
link_design ${cell_name}_wrapper

# min analysis must see the early cell, or hold would be timed on late arcs
set late_clock_pin [lindex [get_lib_pins [file rootname [file tail $model]]/$cell_name/core_clk] 0]
set early_clock_pin [lindex [get_lib_pins [file rootname [file tail $early_model]]/$cell_name/core_clk] 0]
set bound [$late_clock_pin capacitance [sta::cmd_scene] min]
set early [$early_clock_pin capacitance [sta::cmd_scene] min]
if {$bound != $early} {
  puts "timing_model_check: FAIL, min analysis sees [format %.4g $bound] F at core_clk, not the early model's [format %.4g $early] F"
  exit 1
}

# arrivals and slacks of the flat side
set flat {}
set file [open $figures]
foreach line [split [read $file] \n] {
  if {[llength $line]} {
    dict set flat {*}[lrange $line 0 end-1] [lindex $line end]
  }
}
close $file

# func.sdc at the wrapper's ports, as the chip times the block, without its
# derates. The reset false path needs no repeat here, because the model was
# written with it.
set_units -time ps -capacitance fF
create_clock -name core_clk -period 1240 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
foreach {group direction clock budgets} $groups {
  set late [dict get $flat arrival $clock max]
  set early [dict get $flat arrival $clock min]
  dict for {ports budget} $budgets {
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$budget + $late}] [get_ports $ports]
      set_input_delay -clock $clock -min $early [get_ports $ports]
    } else {
      set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $ports]
      set_output_delay -clock $clock -min [expr {-$early}] [get_ports $ports]
    }
  }
}

# comparison, worst slack of each group, setup and hold
puts "timing_model_check: $corner models [file tail $model] (max) and [file tail $early_model] (min), written without on-chip variation"
puts "timing_model_check: flat and model timed without derates, flat with func.sdc's derates shown for the margin"
set failures 0
set largest {0.00 none}
set worst {}
puts [format "%-11s %-5s %9s %9s %10s %9s %9s" group check flat model difference "flat OCV" "OCV loss"]
foreach {group direction clock budgets} $groups {
  foreach check {max min} {
    set flat_slack [dict get $flat slack $group $check]
    set model_slack [worst_slack $direction $budgets $check]
    if {$flat_slack eq "none" || $model_slack eq "none"} {
      set difference none
      incr failures
    } else {
      set difference [format %.2f [expr {$model_slack - $flat_slack}]]
      if {abs($difference) > 5.0} {
        incr failures
      }
      if {abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference "$group [expr {$check eq "max" ? "setup" : "hold"}]"]
      }
      foreach {side slack} [list flat $flat_slack model $model_slack] {
        set key [list $direction $check $side]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
          dict set worst $key $slack
        }
      }
    }
    set derated [dict get $flat derated $group $check]
    set loss [expr {$derated eq "none" || $flat_slack eq "none" ? "none" : [format %.2f [expr {$flat_slack - $derated}]]}]
    puts [format "%-11s %-5s %9s %9s %10s %9s %9s" $group [expr {$check eq "max" ? "setup" : "hold"}] \
      $flat_slack $model_slack $difference $derated $loss]
  }
}

# worst port path of each direction
foreach direction {input output} {
  foreach check {max min} {
    if {![dict exists $worst [list $direction $check flat]]} {
      continue
    }
    set flat_slack [dict get $worst [list $direction $check flat]]
    set model_slack [dict get $worst [list $direction $check model]]
    puts [format "timing_model_check: %s, worst %s %s slack flat %.2f ps, model %.2f ps, difference %+.2f ps" $corner $direction \
      [expr {$check eq "max" ? "setup" : "hold"}] $flat_slack $model_slack [expr {$model_slack - $flat_slack}]]
  }
}
if {$failures} {
  puts "timing_model_check: FAIL at $corner, $failures slacks differ by more than 5 ps or are missing, largest difference [lindex $largest 0] ps ([lindex $largest 1])"
  exit 1
}
puts "timing_model_check: PASS at $corner, every port group within 5 ps, largest difference [lindex $largest 0] ps ([lindex $largest 1])"
