set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/shift_repair.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# global routing stops on overflow, so detailed routing never starts on a
# congested design.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $flow_dir/global_route_congestion.rpt -verbose

# repair with the parasitics of the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

# legalize, and route again what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Legalization and the new routes took back 26 ps of setup and hold in the
# first pass, so a second round repairs what they changed.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/global_route_congestion_repaired.rpt
global_connect
check_placement -verbose
write_db $flow_dir/global_route.odb

# routed timing
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
source flow/clock_report.tcl
