# Slack tables of the hold ECO (flow/hold_eco.tcl), one mode at one corner a
# session, with that corner's libraries alone, as sign-off times it: every
# endpoint's worst hold and setup slack under HOLD_ECO_LIMIT_PS, with its
# startpoint and group, into HOLD_ECO_TABLE. HOLD_ECO_DB and HOLD_ECO_SPEF
# name the layout: release 1.0's before the ECO, the ECO's after it.
set eco build/hold_eco

proc groups_of {end_pin start} {
  # input_port, output_port, scan_input, macro_input or internal
  if {[$end_pin is_top_level_port]} {
    return output_port
  }
  if {$start ne "" && [string first / $start] < 0} {
    return input_port
  }
  if {[get_property $end_pin lib_pin_name] eq "SI"} {
    return scan_input
  }
  set master [[sta::sta_to_db_inst [$end_pin instance]] getMaster]
  if {[$master isBlock]} {
    return macro_input
  }
  return internal
}

source flow/corner_libraries.tcl

set mode $::env(HOLD_ECO_MODE)
set corner [string tolower $::env(HOLD_ECO_CORNER)]
suppress_message STA 1212
read_corner_libraries $corner $eco/libraries
read_db $::env(HOLD_ECO_DB)
set spef $::env(HOLD_ECO_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach sdc [dict get {func {func func_scan func_reset_outputs} shift {shift}} $mode] {
  read_sdc constraints/$sdc.sdc
}
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "hold eco slack: the time unit is [sta::unit_scale time] s, not 1 ps"
}
set limit_ps $::env(HOLD_ECO_LIMIT_PS)
set table [open $::env(HOLD_ECO_TABLE).next w]
puts $table "# hold_eco_slack.tcl: mode $mode, corner $corner, [file tail $::env(HOLD_ECO_DB)], slack under $limit_ps ps"
puts $table "side\tslack_ps\tendpoint\tstartpoint\tgroup"
foreach side {min max} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max $limit_ps]
  foreach end $ends {
    set pin [$end pin]
    set start [get_full_name [get_property $end startpoint]]
    puts $table [format "%s\t%.3f\t%s\t%s\t%s" $side [expr {[$end slack] * 1e12}] [get_full_name $pin] $start \
      [groups_of $pin $start]]
  }
  puts [format "hold eco slack: %s %s %s: %d endpoints under %.1f ps, worst %.3f ps" $mode $corner $side \
    [llength $ends] $limit_ps [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}
close $table
file rename -force $::env(HOLD_ECO_TABLE).next $::env(HOLD_ECO_TABLE)
