set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/global_route.odb

# signals on M2 to M7 over the guides of global routing, M1 for pin access only
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/detail_route_drc.rpt -verbose 1

# the technology LEF has no antenna rules, so this is expected to find none.
check_antennas -report_file $flow_dir/detail_route_antennas.rpt

write_db $flow_dir/detail_route.odb
