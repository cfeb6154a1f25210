set mode $::env(SYNC_MODE)
lassign [dict get {func {eco sync_hold_func} shift {sync_hold_func sync_hold}} $mode] input output
read_db build/flow/$input.odb
source flow/libraries.tcl

# The nets between a synchronizer's stages take no buffer, so hold repair
# leaves a miss there where the two stages sit on leaves of different
# latency. The launching flop moves to the regular Vt: the same layout with
# a longer clock-to-output, which needs no new wire. The second stage still
# has nearly a whole cycle to resolve.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow build/flow/eco.spef
read_spef -corner fast build/flow/eco.spef

set margin 2
set swapped {}
foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set kept 0
  set launch ""
  foreach pin [[$end path] pins] {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
      continue
    }
    set net [$term getNet]
    if {$launch eq "" && $net ne "NULL" && [$net isDoNotTouch]} {
      incr kept
    }
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] isSequential]} {
      set launch [$term getInst]
      break
    }
  }
  puts [format "sync_hold $mode: %s slack %.2f ps, %d pins on kept nets" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}] $kept]
  if {$kept == 0 || $launch eq ""} {
    continue
  }
  set master [[$launch getMaster] getName]
  set regular [regsub {_(L|SL)$} $master _R]
  if {$regular ne $master} {
    replace_cell [$launch getName] $regular
    lappend swapped [$end pin]
    puts "sync_hold $mode: [$launch getName] $master to $regular"
  }
}

report_worst_slack -min
foreach pin $swapped {
  puts [format "sync_hold $mode: %s hold %.2f ps setup %.2f ps" [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
}
write_db build/flow/$output.odb
