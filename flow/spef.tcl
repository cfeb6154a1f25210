read_db build/flow/$::env(SPEF_STAGE).odb
source flow/extraction.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef build/flow/$::env(SPEF_STAGE).spef
