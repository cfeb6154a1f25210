# insertion delay at the port registers and the macros
# every port meets a flop through port buffers alone.
proc registers_from {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[[$cell getMaster] isSequential]} {
      lappend found [$cell getName]
    } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      lappend found {*}[registers_from [[$cell findITerm Y] getNet]]
    }
  }
  return $found
}

proc register_to {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set cell [$driver getInst]
  if {[regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    return [register_to [[$cell findITerm A] getNet]]
  }
  return [list [$cell getName]]
}

set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(wt_|rs_|eq_|ring_in_|ring_out_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set cells [expr {[$bterm getIoType] eq "INPUT" ? [registers_from $net] : [register_to $net]}]
  foreach cell $cells {
    dict set port_registers [string map {\\ {}} $cell] 1
  }
}

set latencies [::clock_arrival::latencies {}]
dict for {clock pins} $latencies {
  foreach corner {slow fast} {
    set groups {}
    dict for {pin corners} $pins {
      set cell [$pin instance]
      if {[[$cell cell] name] eq "rflink_phy"} {
        continue
      }
      set delay [expr {[dict get $corners $corner] * 1e12}]
      dict lappend groups sinks $delay
      if {[string match fakeram_* [[$cell cell] name]]} {
        dict lappend groups macros $delay
      }
      if {[dict exists $port_registers [get_full_name $cell]]} {
        dict lappend groups port_registers $delay
      }
    }
    dict for {group delays} $groups {
      set delays [lsort -real $delays]
      set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
      puts [format "latency %-9s %-5s %-15s %5d sinks  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $clock $corner $group \
        [llength $delays] [lindex $delays 0] $mean [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}]]
    }
  }
}
