# Clock-pin slew at the typical corner, where sign-off bounds it (60 ps on
# ASAP7). The tree builder judges its leaves at the slow corner by estimated
# wires, and a register at the far end of a long leaf wire can end over the
# bound once routed. SLEW_STEP selects the session:
#   edit   on the ECO's database and parasitics: each register or macro whose
#          clock pin is over the edit bound gets a buffer of its own, placed
#          beside the leaf's driver, so that the long wire is driven afresh
#          and the buffer's input sees the leaf's sharp edge. Only the new
#          buffer is legalized, the two changed nets are routed again, and
#          the router's retry of flow/eco_route.tcl serves as in the ECO.
#   check  on the stage's own database and parasitics (SLEW_STAGE, default
#          clock_slew): fails on any clock pin over sign-off's bound.
set step $::env(SLEW_STEP)
set stage clock_slew
if {[info exists ::env(SLEW_STAGE)]} {
  set stage $::env(SLEW_STAGE)
}
set bound_ps [dict get {edit 59.0 check 60.0} $step]
set input [dict get [list edit eco check $stage] $step]

set corner tt
source flow/handoff_libraries.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow_dir/$input.spef

# every register's and macro's clock pin, the pins that sign-off bounds;
# all_registers holds the macros too
proc clock_pins {} {
  set pins [get_pins -quiet -of_objects [all_registers] -filter "is_clock == 1"]
  if {[llength $pins] < 1000} {
    error "clock slew: only [llength $pins] clock pins found"
  }
  return $pins
}

# the pins over the bound, with their slew in ps, and the worst; properties
# come in the libraries' time unit
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "clock slew: the time unit is [sta::unit_scale time] s, not 1 ps"
}
proc over_bound {pins bound_ps} {
  set over {}
  set worst 0.0
  foreach pin $pins {
    set slew_ps [get_property $pin slew_max]
    if {$slew_ps > $worst} {
      set worst $slew_ps
      set ::worst_pin [get_full_name $pin]
    }
    if {$slew_ps > $bound_ps} {
      lappend over [list $pin $slew_ps]
    }
  }
  set ::worst_ps $worst
  return $over
}

set pins [clock_pins]
set over [over_bound $pins $bound_ps]
puts [format "clock slew %s: %d clock pins at TT, worst %.3f ps at %s, %d over %.1f ps" \
  $step [llength $pins] $::worst_ps $::worst_pin [llength $over] $bound_ps]
foreach item $over {
  lassign $item pin slew_ps
  puts [format "clock slew %s: %s %.3f ps" $step [get_full_name $pin] $slew_ps]
}

if {$step eq "check"} {
  if {[llength $over] > 0} {
    error "clock slew check: [llength $over] clock pins of $stage over $bound_ps ps"
  }
  exit 0
}

if {[llength $over] == 0} {
  write_db $flow_dir/$stage.odb
  exit 0
}

# the buffers go in with the global route's guides kept, as in the ECO
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}

set dbu [$block getDbUnitsPerMicron]
set changed {}
foreach item $over {
  set term [sta::sta_to_db_pin [lindex $item 0]]
  set leaf [$term getNet]
  set driver NULL
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "clock slew edit: no driver on [$leaf getName]"
  }
  lassign [$driver getLocation] x y
  # without names the command crashes; the database makes them unique
  insert_buffer -load_pins [lindex $item 0] -buffer_cell BUFx4_ASAP7_75t_SL \
    -buffer_name clock_slew_buffer -net_name clock_slew_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set net [$term getNet]
  if {$net eq $leaf} {
    error "clock slew edit: no buffer went in before [get_full_name [lindex $item 0]]"
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      puts "clock slew edit: [[$pin getInst] getName] drives [$net getName] from [$driver getName]'s leaf [$leaf getName]"
    }
  }
  lappend changed $leaf $net
}

# legalize the new buffers alone
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $changed] {
  $net setSigType CLOCK
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/${stage}_congestion.rpt
global_connect
set_routing_layers -signal M2-M7 -clock M4-M7

set mode $::env(ECO_MODE)
set output $stage
write_db $flow_dir/${output}_placed.odb
file delete $flow_dir/${output}_cleared.txt
source flow/eco_route.tcl
