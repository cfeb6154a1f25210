set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/$::env(SPEF_STAGE).odb
source flow/extraction.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $flow_dir/$::env(SPEF_STAGE).spef
