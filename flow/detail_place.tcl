set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/repair.odb
source flow/timing.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_worst_slack -max
report_tns -max
report_design_area

write_db $flow_dir/detail_place.odb
write_def $flow_dir/detail_place.def
