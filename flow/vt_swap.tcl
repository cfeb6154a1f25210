set mode $::env(SWAP_MODE)
# With FLOW_HOLD_CORNER (the derivative), two sessions of that corner alone
# follow the func and shift sessions, hold_func and hold_shift, as the ECO's
# hold sessions read hold (flow/eco.tcl).
set hold_corner [expr {[info exists ::env(FLOW_HOLD_CORNER)] ? $::env(FLOW_HOLD_CORNER) : ""}]
if {$hold_corner eq ""} {
  set stages {func {clock_slew vt_swap_func} shift {vt_swap_func vt_swap}}
} else {
  set stages {func {clock_slew vt_swap_func} shift {vt_swap_func vt_swap_shift} hold_func {vt_swap_shift vt_swap_hold}
    hold_shift {vt_swap_hold vt_swap}}
}
lassign [dict get $stages $mode] input output
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/$input.odb
set one_corner [string match hold_* $mode]
if {$one_corner} {
  source flow/corner_libraries.tcl
  read_corner_libraries $hold_corner $flow_dir/libraries
} else {
  source flow/libraries.tcl
}
set db [ord::get_db]

# The last misses on the routed design are mended by cells of another Vt,
# which have the same layout and need no new wire. The parasitics of the
# last route serve unchanged.
set ::clock_tree_built 1
if {$one_corner} {
  foreach sdc [dict get {hold_func {func func_scan func_reset_outputs} hold_shift {shift}} $mode] {
    read_sdc constraints/$sdc.sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $flow_dir/clock_slew.spef
} else {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $flow_dir/clock_slew.spef
  read_spef -corner fast $flow_dir/clock_slew.spef
}

proc swap {inst vt reason} {
  set master [[$inst getMaster] getName]
  set other [regsub {_(L|R|SL)$} $master _$vt]
  if {$other eq $master} {
    return 0
  }
  replace_cell [$inst getName] $other
  puts "vt_swap $::mode: [$inst getName] $master to $other ($reason)"
  return 1
}

# A one-corner session mends hold on the paths that the ECO's hold sessions
# could not buffer (the nets between a synchronizer's stages), read as
# sign-off reads them, with 2 ps over the +6 ps goal: the launching flop
# moves to the regular Vt, and where it is regular already the capturing
# flop moves to the super-low Vt, whose hold time is shorter. In r29's trial
# these took u_phy_rx.u_pointer_sync from +3.58 to +9.75 ps (launch) and from
# +5.68 to +7.87 ps (capture) at FF.
if {$one_corner} {
  set margin 8
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set launch ""
    foreach pin [[$end path] pins] {
      set term [sta::sta_to_db_pin $pin]
      if {$term ne "NULL" && [$term isOutputSignal] && [[[$term getInst] getMaster] isSequential]} {
        set launch [$term getInst]
        break
      }
    }
    set capture [sta::sta_to_db_pin [$end pin]]
    set capture [expr {$capture eq "NULL" ? "" : [$capture getInst]}]
    puts [format "vt_swap $mode: %s hold %.2f ps" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    if {$launch ne "" && [swap $launch R "hold at $hold_corner"]} {
      continue
    }
    if {$capture ne "" && [[$capture getMaster] isSequential]} {
      swap $capture SL "hold at $hold_corner, launch regular already"
    }
  }
  report_worst_slack -min
  report_worst_slack -max
  write_db $flow_dir/$output.odb
  exit
}

# The nets between a synchronizer's stages take no buffer, so hold repair
# leaves a miss there where the two stages sit on leaves of different
# latency. The launching flop moves to the regular Vt, with a longer
# clock-to-output. The second stage still has nearly a whole cycle to
# resolve. A miss that appears only after the ECO's route, which its repair
# could not see, is mended the same way.
set margin 2
set checked {}
foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set kept 0
  set launch ""
  foreach pin [[$end path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      continue
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      incr kept
    }
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] isSequential]} {
      set launch [$term getInst]
      break
    }
  }
  puts [format "vt_swap $mode: %s hold %.2f ps, %d pins on kept nets" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $kept]
  if {$launch ne "" && [swap $launch R [expr {$kept > 0 ? "hold on a kept path" : "hold"}]]} {
    lappend checked [$end pin]
  }
}

# A driver whose pins exceed the slew limit after the last route moves to
# the super-low Vt, whose stronger output settles faster.
utl::redirectStringBegin
report_check_types -max_slew -violators
set text [utl::redirectStringEnd]
puts $text
set drivers {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line all name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "vt_swap $mode: no single pin $name"
  }
  lappend checked $pin
  foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$term isOutputSignal] && [lsearch -exact $drivers [$term getInst]] < 0} {
      lappend drivers [$term getInst]
    }
  }
}
foreach inst $drivers {
  swap $inst SL "slew"
}

# The stage ends in an error, before its database is written, if any pin is
# left over the slew or capacitance limit.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::redirectStringEnd]
puts $text
set over [lmap {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {set name}]
if {[llength $over]} {
  error "vt_swap $mode: [llength $over] pins left over the slew or capacitance limit: $over"
}
report_worst_slack -min
report_worst_slack -max
foreach pin $checked {
  puts [format "vt_swap $mode: %s hold %.2f ps setup %.2f ps" [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
}
write_db $flow_dir/$output.odb
