# Detailed route of an ECO database. flow/eco.tcl sources this for the first
# attempt, in the session that made the changes. The router can stop on a pin
# of an unchanged cell that has no access point (DRT-1231), when a region
# around it is ripped up, and a second detailed_route in that session keeps
# the stopped attempt's markers and does not converge. So the attempt lists
# the stopping cells and ends with status 3, and flow.mk runs this script
# again in a session of its own (ECO_RETRY set): the placed ECO database is
# read again, the nets of every listed cell lose their wires, and the route
# starts afresh. flow/clock_slew.tcl routes its buffers the same way
# (ECO_MODE slew).
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
if {[info exists ::env(ECO_RETRY)]} {
  set mode $::env(ECO_MODE)
  set output [dict get {func eco_func hold eco_hold shift eco slew clock_slew} $mode]
  read_db $flow_dir/${output}_placed.odb
  set block [ord::get_db_block]
  set file [open $flow_dir/${output}_cleared.txt]
  set cells [split [string trim [read $file]] \n]
  close $file
  foreach name $cells {
    # the database escapes the brackets of a flattened name; a message may not
    set inst [$block findInst $name]
    if {$inst eq "NULL" && [string first "\\" $name] < 0} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco $mode: no cell $name"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco $mode: net [$net getName] of $name routed again"
      }
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $flow_dir/${output}_drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    error "eco $mode: detailed route stopped: $message"
  }
  set file [open $flow_dir/${output}_cleared.txt a]
  foreach {line pin} $pins {
    puts $file [file dirname $pin]
    puts "eco $mode: detailed route stopped at $pin"
  }
  close $file
  exit 3
}
check_antennas -report_file $flow_dir/${output}_antennas.rpt
write_db $flow_dir/$output.odb
