set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/detail_place.odb
source flow/timing.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# flops in order along vertical strips, up one strip and down the next, so
# that a chain cut from the order stays in one part of the core.
proc along_strips {flops} {
  set strip [expr {round(10.0 * $::dbu)}]
  set x0 [[$::block getCoreArea] xMin]
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set column [expr {($x - $x0) / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# scan flops by clock domain, from the net on their clock pin
set phy_clock [output_net [$block findInst u_phy_clk_mux.u_mux]]
set ring_clock [output_net [$block findInst u_ring_clk_mux.u_mux]]
set phy_falling {}
set phy_rising {}
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq $phy_clock} {
    if {[string match SDFL* $master]} {
      lappend phy_falling $inst
    } else {
      lappend phy_rising $inst
    }
  } elseif {$clock eq $ring_clock} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set total [expr {[llength $phy_falling] + [llength $phy_rising] + [llength $ring_flops] + [llength $core_flops]}]
puts "scan flops: [llength $phy_falling] phy_clk falling, [llength $phy_rising] phy_clk rising, [llength $ring_flops] ring_clk, [llength $core_flops] core_clk"

# chain 0 starts with the PHY domain and chain 1 with the ring node, each
# followed by a lockup latch and core flops. the falling-edge capture flops
# lead chain 0, so that no rising-edge flop ever feeds a falling-edge one.
set core_order [along_strips $core_flops]
set heads [list [concat [along_strips $phy_falling] [along_strips $phy_rising]] [along_strips $ring_flops]]
set head_clocks [list $phy_clock $ring_clock]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {($total + $chain) / $chains}]
  set head [expr {$chain < [llength $heads] ? [lindex $heads $chain] : {}}]
  set count [expr {$length - [llength $head]}]
  lappend orders [list $head [lrange $core_order $start [expr {$start + $count - 1}]]]
  incr start $count
}

proc new_net {name} {
  return [odb::dbNet_create $::block $name]
}

proc new_cell {master name near} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign $near x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# the net that a flop's inverted output drives, made if it has none
proc scan_output {flop} {
  set pin [$flop findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [new_net "[$flop getName]_scan"]
  }
  return [$pin getNet]
}

# stitch each chain from its input buffer to the output buffer of its port
set lockups {}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $orders $chain] head tail
  # the input buffer goes beside the output buffer, which repair placed at the edge
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set input_buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain [$port_buffer getLocation]]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set previous [new_net scan_chain_${chain}_in]
  [$input_buffer findITerm Y] connect $previous

  foreach flop $head {
    [$flop findITerm SI] connect $previous
    set previous [scan_output $flop]
  }

  # a latch open while its domain's clock is low holds the last bit of the
  # domain for half a cycle, because the core tree and this domain's tree
  # reach their flops at different times in shift.
  if {[llength $head]} {
    set latch [new_cell DLLx1_ASAP7_75t_R scan_lockup_$chain [centre [lindex $head end]]]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [lindex $head_clocks $chain]
    set previous [new_net scan_lockup_${chain}_out]
    [$latch findITerm Q] connect $previous
    lappend lockups [$latch getName]
  }

  foreach flop $tail {
    [$flop findITerm SI] connect $previous
    set previous [scan_output $flop]
  }

  # the RTL ties the scan output low behind its port buffer. the buffer is
  # kept and the tie is removed once nothing else uses it.
  set tied [[$port_buffer findITerm A] getNet]
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous
  set tie_pins [$tied getITerms]
  if {[llength $tie_pins] == 1 && [string match TIE* [[[[lindex $tie_pins 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $tie_pins 0] getInst]
    odb::dbNet_destroy $tied
  }
  lappend lengths [expr {[llength $head] + [llength $tail]}]
}
puts "scan chains: $lengths flops, lockup latches $lockups"

# the scan enable is a constant in both modes, so repair leaves it alone. it
# is released here to get a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/stitch.odb
