# Hold ECO of release 1.1 on the routed and filled database of release 1.0.
# The frozen flow is not touched: this stage reads build/flow/final.odb and
# the slack tables of flow/hold_eco_slack.tcl, and writes to build/hold_eco
# alone. It runs in rounds (HOLD_ECO_ROUND, from 1), since the router
# shortens a few untouched nets beside the edits, at the SRAMs' crowded pin
# edges, and their hold then falls. HOLD_ECO_STEP selects the session:
#   edit   round 1 on release 1.0 and its tables (build/hold_eco/before),
#          round N on round N-1's routed database and tables: a delay cell
#          goes in beside the sink of each endpoint that the tables list
#          under the pick bound at FF in either mode, unless the SS setup
#          table gives that endpoint too little room. Only the new cells are
#          legalized, with every other cell locked, the changed nets lose
#          their wires, and the route follows in this session
#          (flow/hold_eco_route.tcl). A round with nothing to pick passes
#          its input on as it is.
#   fill   on the last round's routed database: fill, the final database,
#          DEF and netlist.
#   spef   extraction of HOLD_ECO_DB into HOLD_ECO_SPEF_OUT, in a session
#          of its own since extraction drops the router's patches from the
#          wires.
set step $::env(HOLD_ECO_STEP)
set eco build/hold_eco
set platform $::env(FLOW_HOME)/platforms/asap7

# the bounds, in ps. Sign-off's goal is +6 ps of hold at every corner; the
# pick bound leaves a picosecond for the reroute of neighbouring nets. A
# delay cell costs its path about 20 ps at SS, so an endpoint with less
# setup slack than the room bound keeps its path as it is and is listed.
set pick_ps 7.0
set room_ps 45.0
set delay_cell BUFx2_ASAP7_75t_R

# rows of a slack table: side slack endpoint startpoint group
proc table_rows {file} {
  if {![file isfile $file]} {
    error "hold eco: no slack table $file"
  }
  set handle [open $file]
  set rows {}
  foreach line [split [string trim [read $handle]] \n] {
    if {[string match "#*" $line] || [string match "side\t*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "hold eco: unread line in $file: $line"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

if {$step eq "edit"} {
  set round $::env(HOLD_ECO_ROUND)
  if {$round == 1} {
    set input build/flow/final.odb
    set tables $eco/before
  } else {
    set input $eco/round[expr {$round - 1}]/routed.odb
    set tables $eco/round[expr {$round - 1}]
  }
  set work $eco/round$round
  file mkdir $work
  read_db $input
  source flow/libraries.tcl
  source $platform/setRC.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # endpoints under the pick bound at FF in either mode, and the setup slack
  # of each at SS in func (shift's setup is 10 ns wide)
  set picked {}
  foreach mode {func shift} {
    foreach row [table_rows $tables/${mode}_ff.tsv] {
      lassign $row side slack end start group
      if {$side eq "min" && $slack < $pick_ps} {
        if {![dict exists $picked $end] || $slack < [lindex [dict get $picked $end] 0]} {
          dict set picked $end [list $slack $start $group $mode]
        }
      }
    }
  }
  set setup {}
  foreach row [table_rows $tables/func_ss.tsv] {
    lassign $row side slack end
    if {$side eq "max"} {
      dict set setup $end $slack
    }
  }
  puts "hold eco edit: round $round, [dict size $picked] endpoints under $pick_ps ps at FF"
  if {[dict size $picked] == 0} {
    write_db $work/routed.odb
    exit 0
  }

  # the removed fill frees the sites; the route's guides are kept
  remove_fillers
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend held $inst
    }
  }
  set log [open $work/edits.tsv w]
  puts $log "endpoint\tgroup\tmode\thold_ps\tsetup_ps\tcell\tnet"
  set changed {}
  set kept 0
  dict for {end item} $picked {
    lassign $item slack start group mode
    set room [expr {[dict exists $setup $end] ? [dict get $setup $end] : "inf"}]
    if {$room < $room_ps} {
      puts [format "hold eco edit: %s kept (hold %.3f ps, setup %.3f ps at SS)" $end $slack $room]
      incr kept
      continue
    }
    set pin [get_pins $end]
    set term [sta::sta_to_db_pin $pin]
    set old [$term getNet]
    # beside the sink: at the pin, from where the legalizer moves the cell
    # to the nearest free site
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "hold eco edit: $end has no pin shape"
    }
    insert_buffer -load_pins $pin -buffer_cell $delay_cell -buffer_name hold_eco_cell -net_name hold_eco_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set new [$term getNet]
    if {$new eq $old} {
      error "hold eco edit: no cell went in before $end"
    }
    set cell ""
    foreach other [$new getITerms] {
      if {[$other isOutputSignal]} {
        set cell [[$other getInst] getName]
      }
    }
    puts $log [format "%s\t%s\t%s\t%.3f\t%s\t%s\t%s" $end $group $mode $slack $room $cell [$new getName]]
    lappend changed $old $new
  }
  close $log
  puts "hold eco edit: round $round, [expr {[llength $changed] / 2}] delay cells, $kept endpoints kept for setup"
  if {![llength $changed]} {
    error "hold eco edit: nothing to edit"
  }

  # legalize the new cells alone
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $work/congestion.rpt
  global_connect
  set_routing_layers -signal M2-M7 -clock M4-M7
  write_db $work/placed.odb
  file delete $work/cleared.txt
  source flow/hold_eco_route.tcl
  exit 0
}

if {$step eq "fill"} {
  read_db $eco/round$::env(HOLD_ECO_ROUND)/routed.odb
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  write_db $eco/final.odb
  write_def $eco/final.def
  write_verilog $eco/final.v
  exit 0
}

if {$step eq "spef"} {
  read_db $::env(HOLD_ECO_DB)
  source flow/extraction.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(HOLD_ECO_SPEF_OUT)
  exit 0
}

error "hold eco: unknown step $step"
