set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/place.odb
source flow/timing.tcl
source flow/synchronizers.tcl
estimate_parasitics -placement

# slew, load and fanout
repair_design

# setup is repaired with 25 ps to spare, which legalization tends to take
# back. hold waits for the clock tree.
repair_timing -setup -setup_margin 25 -repair_tns 100

report_worst_slack -max
report_tns -max

# new buffers join the supply nets
global_connect
write_db $flow_dir/repair.odb
