set mode $::env(ECO_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# Settings of the four-stream derivative, unset in release 1.x:
#   FLOW_HOLD_CORNER  hold is repaired in sessions that time that corner
#                     alone, as sign-off does: the func session repairs
#                     slew and setup only, a session of its own (mode hold)
#                     repairs func's hold, and the shift session follows it.
#                     With both corners loaded, the port budgets and the
#                     clock gates' arcs are not timed at the fast corner as
#                     sign-off times them, and hold read up to 2 ps better.
#   FLOW_HOLD_MARGIN  the hold margin of those sessions, in ps
#   FLOW_SLEW_MARGIN  the slew margin of the func session's repair_design, in
#                     percent of the limit, for the ECO's own route, which
#                     lengthens a few unchanged nets beside the edits
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set hold_corner [setting FLOW_HOLD_CORNER ""]
if {$hold_corner eq ""} {
  set stages {func {detail_route eco_func} shift {eco_func eco}}
} else {
  set stages {func {detail_route eco_func} hold {eco_func eco_hold} shift {eco_hold eco}}
}
lassign [dict get $stages $mode] input output
read_db $flow_dir/$input.odb
set one_corner [expr {$hold_corner ne "" && $mode ne "func"}]
if {$one_corner} {
  source flow/corner_libraries.tcl
  read_corner_libraries $hold_corner $flow_dir/libraries
} else {
  source flow/libraries.tcl
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set block [ord::get_db_block]

# Each mode is repaired once more on the routed design with extracted
# parasitics, in a session of its own. Extraction drops the router's patches
# from the wires, so it runs in a session before this one (flow/spef.tcl),
# and its parasitics are read here for each corner. A session of one corner
# reads the constraints that sign-off reads for its mode.
set ::clock_tree_built 1
if {$one_corner} {
  foreach sdc [dict get {hold {func func_scan func_reset_outputs} shift {shift}} $mode] {
    read_sdc constraints/$sdc.sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $flow_dir/$input.spef
} else {
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $flow_dir/$input.spef
  read_spef -corner fast $flow_dir/$input.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -min

# connections of every net before the repair, with the masters, since a
# resized cell's pins no longer meet the old wires
proc connections {net} {
  return [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[[$pin getInst] getMaster] getName] [[$pin getMTerm] getName]}]]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [connections $net]
}
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters $inst [[$inst getMaster] getName]
  }
}

# The router's guides come back from the database, and a few nets whose
# guides no longer cover their pins are routed again, so the incremental
# route is allowed to end congested. detailed routing then settles those
# regions.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# a buffer at each port that meets logic directly, and slew and setup, in
# func only
if {$mode eq "func"} {
  set dbu [$block getDbUnitsPerMicron]
  set buffered {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match rf_rx_* [$port getName]]} {
      continue
    }
    set logic 0
    foreach pin [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic > 0} {
      set box [$port getBBox]
      set at [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -location $at \
        -buffer_name port_buffer_[llength $buffered] -net_name port_net_[llength $buffered]
      lappend buffered [$port getName]
    }
  }
  puts "eco: ports buffered: $buffered"
  set slew_margin [setting FLOW_SLEW_MARGIN ""]
  if {$slew_margin eq ""} {
    repair_design
  } else {
    repair_design -slew_margin $slew_margin
  }
  repair_timing -setup -setup_margin 10
}
if {$hold_corner eq ""} {
  repair_timing -hold -hold_margin 5
} elseif {$one_corner} {
  repair_timing -hold -hold_margin [setting FLOW_HOLD_MARGIN 5]
  report_worst_slack -min
}

# legalize the new and resized cells alone
set held {}
dict for {inst master} $masters {
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or were resized lose any wires left and are
# routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [connections $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco $mode: $changed nets changed"
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/${output}_congestion.rpt
global_connect

set_routing_layers -signal M2-M7 -clock M4-M7
write_db $flow_dir/${output}_placed.odb

file delete $flow_dir/${output}_cleared.txt
source flow/eco_route.tcl
