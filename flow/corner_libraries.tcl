# The cell views of one corner alone, as sign-off reads them, for a session
# that times one corner: the hold ECO's slack tables (flow/hold_eco_slack.tcl)
# and the flow's hold repair (flow/eco.tcl with FLOW_HOLD_CORNER). The
# run-time copies of the sequential views go into the folder given.
# OpenSTA passes no clock edge through a
# clock gate whose enable or test enable is held at 1, as in shift mode, and
# so leaves its registers untimed. Sign-off times them: its copies of the
# sequential views drop the condition of the clock gates' clock-to-output
# arcs, and so do the run-time copies read here.
proc read_corner_libraries {corner folder} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [string toupper $corner]
  file mkdir $folder
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    set view asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    set input [open $lib_dir/$view]
    set lines [split [read $input] \n]
    close $input
    set kept {}
    set dropped 0
    set previous ""
    foreach line $lines {
      if {[string match {*when : "(ENA) + (!ENA \* SE)";*} $line] && [string match "*timing_type : combinational*" $previous]} {
        incr dropped
      } else {
        lappend kept $line
      }
      set previous $line
    }
    if {$dropped == 0} {
      error "corner libraries: no clock gate arc condition found in $view"
    }
    set output [open $folder/$view.next w]
    puts -nonewline $output [join $kept \n]
    close $output
    file rename -force $folder/$view.next $folder/$view
    read_liberty $folder/$view
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  # the SRAM views are typical only and serve every corner
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty views/rflink_phy_[string tolower $process].lib
}
