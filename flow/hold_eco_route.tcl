# Detailed route of the hold ECO, as the frozen flow routes its own ECOs
# (flow/eco_route.tcl, which names the frozen flow's files and stays as it
# is). flow/hold_eco.tcl sources this for the first attempt, in the session
# that placed the delay cells. Where the router stops on a pin with no access
# point (DRT-1231), the attempt lists the stopping cells and ends with status
# 3; flow/hold_eco.mk then runs this script in a session of its own
# (HOLD_ECO_RETRY set), which reads the round's placed database again,
# clears the wires of every listed cell's nets and routes afresh.
set work build/hold_eco/round$::env(HOLD_ECO_ROUND)
if {[info exists ::env(HOLD_ECO_RETRY)]} {
  read_db $work/placed.odb
  set block [ord::get_db_block]
  set file [open $work/cleared.txt]
  set cells [split [string trim [read $file]] \n]
  close $file
  foreach name $cells {
    # the database escapes the brackets of a flattened name; a message may not
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [string first "\\" $name] < 0} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "hold eco route: no cell $name"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "hold eco route: net [$net getName] of $name routed again"
      }
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $work/drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    error "hold eco route: detailed route stopped: $message"
  }
  set file [open $work/cleared.txt a]
  foreach {line pin} $pins {
    puts $file [file dirname $pin]
    puts "hold eco route: detailed route stopped at $pin"
  }
  close $file
  exit 3
}
check_antennas -report_file $work/antennas.rpt
write_db $work/routed.odb
