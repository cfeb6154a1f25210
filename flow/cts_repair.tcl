set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/cts.odb
source flow/timing.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the port budgets count from the mean arrival at the registers, which the
# constraints find only once they are read again with the tree built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
source flow/clock_report.tcl

# slew and load of the new nets
repair_design

# setup keeps 10 ps for routing. hold is repaired at both corners with 5 ps
# on top of the constraints' uncertainty.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

global_connect
detailed_placement
check_placement -verbose
write_db $flow_dir/cts_repair.odb

# repaired timing
estimate_parasitics -placement
source flow/timing_report.tcl
