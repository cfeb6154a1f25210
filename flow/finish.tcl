set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/vt_swap.odb
set platform $::env(FLOW_HOME)/platforms/asap7

# fill every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# extracted timing
source flow/timing.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef

# extraction annotates neither corner of a session with two, so the
# parasitics are read back for each
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
source flow/timing_report.tcl
