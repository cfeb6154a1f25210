set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/scan.odb
source flow/timing.tcl

# placement is by wire length alone, because the timing-driven mode takes
# about eight times as long at this size. repair closes the gap.
global_placement -density 0.55

write_db $flow_dir/place.odb
