source flow/final_paths.tcl
set name [final_path HANDOFF_NAME pasodoble_feq]
read_db $final_dir/final.odb
set block [ord::get_db_block]

# the netlist's top module takes the hand-off's cell name
write_verilog $handoff/$name.v
set file [open $handoff/$name.v]
fconfigure $file -translation binary
set netlist [read $file]
close $file
set head "module [$block getName] ("
if {[string first $head $netlist] != 0} {
  error "$handoff/$name.v does not begin with $head"
}
set file [open $handoff/$name.v w]
fconfigure $file -translation binary
puts -nonewline $file "module $name ([string range $netlist [string length $head] end]"
close $file

# the next scan element on a net: a scan flop's SI, a lockup latch's D or a
# scan output port, found through any buffers and inverters that repair put
# on the way. each result carries the inversions passed.
proc next_elements {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst $inversions]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set inverting [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_elements [$output getNet] [expr {$inversions + $inverting}]]
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin drives no net, so its chain ends there"
  }
  return $net
}

# Each element's capture time is counted in half cycles of the shift clock.
# scan_in changes after a rising edge, a rising flop takes its bit at the
# next even count and a falling flop at the next odd one, and a lockup latch
# passes its bit in the low phase without a cycle of its own.
set chains [open $handoff/$name.chains w]
set listed [open $handoff/${name}_chain_flops.txt w]
puts $chains [format "%-5s %-11s %-12s %6s %6s %7s %7s %8s %s" chain scan_in scan_out flops cycles rising falling scan_out lockup]
puts $listed [format "%-5s %8s %-7s %-8s %s" chain position edge polarity flop]
set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set total 0
foreach scan_in $scan_ins {
  regexp {\[([0-9]+)\]} $scan_in -> chain
  set net [[$block findBTerm $scan_in] getNet]
  set inversions 0
  set time 0
  set rising 0
  set falling 0
  set lockups {}
  set position 0
  while 1 {
    set found [next_elements $net $inversions]
    if {[llength $found] != 1} {
      error "chain $chain: [llength $found] scan elements follow net [$net getName] after $position flops"
    }
    lassign [lindex $found 0] kind element inversions
    if {$kind eq "port"} {
      set scan_out $element
      break
    }
    if {$kind eq "latch"} {
      lappend lockups "[$element getName] after $position"
      set net [output_net $element Q]
      continue
    }
    if {[string match SDFL* [[$element getMaster] getName]]} {
      set edge falling
      set time [expr {$time % 2 ? $time + 2 : $time + 1}]
      incr falling
    } else {
      set edge rising
      set time [expr {$time % 2 ? $time + 1 : $time + 2}]
      incr rising
    }
    puts $listed [format "%-5d %8d %-7s %-8s %s" $chain $position $edge [expr {$inversions % 2 ? "inverted" : "direct"}] [$element getName]]
    incr position

    # the scan flops have only QN
    set net [output_net $element QN]
    incr inversions
  }
  set polarity [expr {$inversions % 2 ? "inverted" : "direct"}]
  set lockup [expr {[llength $lockups] ? [join $lockups {, }] : "none"}]
  puts $chains [format "%-5d %-11s %-12s %6d %6d %7d %7d %8s %s" $chain $scan_in $scan_out $position [expr {($time + 1) / 2}] $rising $falling $polarity $lockup]
  incr total $position
}
close $chains
close $listed

# every scan flop on exactly one chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan chains: [llength $scan_ins] chains, $total flops on them, $flops scan flops in the netlist"
if {$total != $flops} {
  error "the chains hold $total flops and the netlist has $flops"
}
