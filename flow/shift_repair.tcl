set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/cts_repair.odb
source flow/libraries.tcl
read_sdc constraints/shift.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
estimate_parasitics -placement

# In shift the PHY and ring domains run on core_clk through the test clock
# multiplexers, so paths between the domains get a hold check that the
# functional mode does not have. They are repaired here with the port
# budgets taken from the built tree.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
source flow/clock_report.tcl

repair_timing -hold -hold_margin 5

global_connect
detailed_placement
check_placement -verbose
write_db $flow_dir/shift_repair.odb

# repaired shift timing
estimate_parasitics -placement
source flow/timing_report.tcl
