if {![info exists ::env(INSERTION_CORNER)] || $::env(INSERTION_CORNER) ni {SS TT FF}} {
  error "insertion report: set INSERTION_CORNER to SS, TT or FF"
}
set corner $::env(INSERTION_CORNER)
source flow/final_paths.tcl
set database $final_dir/final.odb
set spef $signoff_dir/parasitics/$corner.spef
if {[info exists ::env(INSERTION_SPEF)]} {
  set spef $::env(INSERTION_SPEF)
}
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    error "insertion report: $file not found, see make gds and make signoff"
  }
}

suppress_message STA 1212
source flow/handoff_libraries.tcl
read_db $database

# the SPEF names its hierarchy with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# the port budgets count from the propagated clocks, as in sign-off
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
read_sdc constraints/func_reset_outputs.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# registers that a net reaches through gates alone
proc registers_after {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set found [$cell getName] 1
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# registers that drive a net through gates alone
proc registers_before {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$cell getName] 1
        continue
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

# port registers of each interface
set interfaces {
  core_clk {wt {wt_data[*] wt_valid wt_last wt_ready} rs {rs_data[*] rs_valid rs_last rs_ready} eq {eq_data[*] eq_valid eq_last eq_ready}}
  ring_clk {ring {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame}}
}
set facing {}
set port_lists {}
dict for {clock groups} $interfaces {
  dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    dict set port_lists $group $ports
    foreach port $ports {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      set cells [expr {[$bterm getIoType] eq "INPUT" ? [registers_after $net] : [registers_before $net]}]
      foreach cell $cells {
        dict set facing $clock [string map {\\ {}} $cell] $group
      }
    }
  }
}
# phy_clk starts inside the block, so its capture registers are found from
# the PHY's word pins instead of a port
set phy [$block findInst u_phy]
foreach iterm [$phy getITerms] {
  if {[regexp {^(data|tag|valid)} [[$iterm getMTerm] getName]]} {
    foreach cell [registers_after [$iterm getNet]] {
      dict set facing phy_clk [string map {\\ {}} $cell] phy
    }
  }
}

# latency of each register's active edge, midway between early and late,
# and the register that the port budgets count from
set latencies [::clock_arrival::latencies {}]
foreach clock {core_clk ring_clk phy_clk} {
  if {![dict exists $latencies $clock]} {
    error "insertion report: $clock reaches no register"
  }
  set all {}
  set groups {}
  dict for {pin corners} [dict get $latencies $clock] {
    set cell [$pin instance]
    set delay [expr {1e12 * [lindex [dict values $corners] 0]}]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    lappend all $delay
    set name [get_full_name $cell]
    if {[dict exists $facing $clock $name]} {
      dict lappend groups [dict get $facing $clock $name] $delay
      dict lappend groups all_ports $delay
    }
  }
  dict set groups all_registers $all
  dict for {group delays} $groups {
    set delays [lsort -real $delays]
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    puts [format "insertion %s %-8s %-13s %5d registers  min %6.1f  max %6.1f  mean %6.1f ps" $corner $clock $group \
      [llength $delays] [lindex $delays 0] [lindex $delays end] $mean]
  }
  if {![dict exists $groups all_ports]} {
    error "insertion report: no register of $clock faces a port"
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "insertion $corner $clock budgets count from $pin"
}

# worst port paths of each interface
proc worst {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set found {}
  foreach end $ends {
    if {$found eq {} || [$end slack] < [lindex $found 0]} {
      set found [list [$end slack] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
  }
  return $found
}
dict for {group ports} $port_lists {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  foreach {direction option list} [list in -from $inputs out -to $outputs] {
    foreach side {max min} {
      lassign [worst $side $option $list] slack endpoint startpoint
      if {$slack eq {}} {
        error "insertion report: no $side path $option the $group ports"
      }
      puts [format "port %s %-4s %-3s %-5s %7.2f ps  %s to %s" $corner $group $direction \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {1e12 * $slack}] $startpoint $endpoint]
    }
  }
}
