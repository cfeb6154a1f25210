# The technology LEF gives the cut layers no resistance, so extraction would
# take every via as a short. They get the platform's values, in ohms.
set rc_file [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $rc_file
define_process_corner -ext_model_index 0 X
