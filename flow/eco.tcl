read_db build/flow/detail_route.odb
source flow/timing.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set block [ord::get_db_block]

# Extracted hold is up to 30 ps worse than the global-route estimate at the
# SRAM write pins, and extracted setup far better, so hold is repaired once
# more on the routed design with extracted parasitics.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns -min

# connections of every net before the repair
proc connections {net} {
  return [lsort [lmap pin [$net getITerms] {list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [connections $net]
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin 5

# legalize the new cells alone
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [connections $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: $changed routed nets changed"
global_route -end_incremental
global_connect

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc build/flow/eco_drc.rpt -verbose 1
check_antennas -report_file build/flow/eco_antennas.rpt

write_db build/flow/eco.odb
