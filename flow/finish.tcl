read_db build/flow/vt_swap.odb
set platform $::env(FLOW_HOME)/platforms/asap7

# fill every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which drops the
# router's patches.
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v

# extracted timing
source flow/timing.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/final.spef

# extraction annotates neither corner of a session with two, so the
# parasitics are read back for each
read_spef -corner slow build/flow/final.spef
read_spef -corner fast build/flow/final.spef
source flow/timing_report.tcl
