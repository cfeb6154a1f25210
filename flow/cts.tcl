set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/stitch.odb
source flow/timing.tcl

set block [ord::get_db_block]

# the platform estimates clock wires at 51 ohm/um, nearly three times what
# M5 has, and the tree would be built for wires that are not there.
set_wire_rc -clock -layer M5

# the tree builder would put the SRAMs on a tree of their own and clock them
# far from their registers, so their clock pins leave the tree for now.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# The test clock multiplexers take core_clk for shift. The tree builder
# takes their test inputs for sinks and delays them to the registers'
# insertion delay, which would put the PHY and ring trees that far again
# behind the core registers in shift. The inputs leave the tree for now.
set test_muxes {}
foreach inst [$block getInsts] {
  if {[string match *_clk_mux.u_mux [$inst getName]]} {
    set pin [$inst findITerm B1]
    lappend test_muxes $inst [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# FLOW_CLOCK_PORT_BUFFERS (the derivative): each clock port named gets a
# buffer at its pin that drives what the tree builder hung on the port. The
# derivative's tree put its root buffers about 100 um from the core_clk pin,
# and a timing model holds a port's wire as one lumped capacitance, which
# read its port paths up to 8 ps apart from flat timing.
if {[info exists ::env(FLOW_CLOCK_PORT_BUFFERS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach clock $::env(FLOW_CLOCK_PORT_BUFFERS) {
    set box [[$block findBTerm $clock] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [get_nets $clock] -buffer_cell BUFx12_ASAP7_75t_L -location [list $x $y] \
      -buffer_name clkbuf_port_$clock -net_name ${clock}_port
    puts [format "%s: a buffer at its pin, at %.3f %.3f um" $clock $x $y]
  }
}

# nets of a tree below its root with their depth in buffers, through the
# clock buffers
proc tree_nets {root} {
  set nets [list [list $root 0]]
  set found {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    lappend found [list $net $depth]
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
        lappend nets [list [[$cell findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc is_leaf {net} {
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}

proc distance {inst pin} {
  lassign [$inst getLocation] x y
  set box [$pin getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# a new clock buffer at the level of another, fed from the same net, beside
# it or at a given point
proc clock_buffer_beside {neighbour name {location {}}} {
  set buffer [odb::dbInst_create $::block [$neighbour getMaster] clkbuf_$name]
  if {$location eq ""} {
    set location [$neighbour getLocation]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$neighbour findITerm A] getNet]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# the depth at which most leaf nets of a tree stand
proc usual_leaf_depth {entries} {
  set depths {}
  foreach entry $entries {
    if {[is_leaf [lindex $entry 0]]} {
      dict incr depths [lindex $entry 1]
    }
  }
  return [lindex [lsort -integer -stride 2 -index 1 -decreasing $depths] 0]
}

proc plain_name {inst} {
  return [string map {. _ \\ {} [ _ ] {}} [$inst getName]]
}

# The tree builder can leave a register on a net that also feeds leaf
# buffers, where its clock pin sees the trunk's slew (138 ps at TT on one
# flop in r13, against a limit of 60). Such a register moves to the leaf net
# of the nearest of those buffers.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_buffers {}
  set strays {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master] && [is_leaf [[$cell findITerm Y] getNet]]} {
      lappend leaf_buffers $cell
    } elseif {[regexp {^(S?DF|DFF)} $master]} {
      lappend strays $load
    }
  }
  if {![llength $leaf_buffers]} {
    continue
  }
  foreach pin $strays {
    set nearest ""
    set best inf
    foreach buffer $leaf_buffers {
      set here [distance $buffer $pin]
      if {$here < $best} {
        set best $here
        set nearest $buffer
      }
    }
    $pin disconnect
    $pin connect [[$nearest findITerm Y] getNet]
    puts [format "%s clock moved from %s to the leaf of %s, %.1f um away" [[$pin getInst] getName] [$net getName] \
      [$nearest getName] [expr {$best / [$block getDbUnitsPerMicron]}]]
  }
}

# an SRAM clock pin loads as much as 25 flops. each SRAM gets a buffer of
# its own at the level of the leaf buffer of its tree nearest to its clock
# pin, fed from the same net, which puts it at the insertion delay of the
# registers around it. Only leaves at the tree's usual depth count, since a
# shallow one clocked two SRAMs 200 ps early. The buffer stands at the pin,
# since a leaf buffer may serve SRAMs 20 um apart, and that much clock wire
# behind the buffer made the SRAM 80 ps late at FF once routed.
foreach {inst root} $sram_clocks {
  set pin [$inst findITerm clk]
  set nearest ""
  set best inf
  set entries [tree_nets $root]
  set usual [usual_leaf_depth $entries]
  foreach entry $entries {
    lassign $entry net depth
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![is_leaf $net] || $depth != $usual} {
      continue
    }
    set here [distance [$driver getInst] $pin]
    if {$here < $best} {
      set best $here
      set nearest [$driver getInst]
    }
  }
  set box [$pin getBBox]
  set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $pin connect [clock_buffer_beside $nearest sram_[plain_name $inst] $at]
  puts [format "%s clock at its pin, at the level of %s, %.1f um away" [$inst getName] [$nearest getName] [expr {$best / [$block getDbUnitsPerMicron]}]]
}

# The test input of each multiplexer is fed from the core tree at the depth
# that puts the registers behind it at the core registers' depth, counting
# the new buffer and the multiplexer as one level each.
foreach {mux root} $test_muxes {
  set levels 0
  foreach entry [tree_nets [[$mux findITerm Y] getNet]] {
    if {[is_leaf [lindex $entry 0]]} {
      set levels [expr {max($levels, [lindex $entry 1])}]
    }
  }
  set core_nets [tree_nets $root]
  set core_depth [usual_leaf_depth $core_nets]
  set wanted [expr {max(0, $core_depth - $levels - 2)}]
  set pin [$mux findITerm B1]
  set nearest ""
  set best inf
  foreach entry $core_nets {
    lassign $entry net depth
    set driver [$net getFirstOutput]
    if {$depth != $wanted || $driver eq "NULL"} {
      continue
    }
    set here [distance [$driver getInst] $pin]
    if {$here < $best} {
      set best $here
      set nearest [$driver getInst]
    }
  }
  $pin connect [clock_buffer_beside $nearest test_[plain_name $mux]]
  puts [format "%s test input at depth %d of core_clk (%d levels behind it, core registers at %d), beside %s, %.1f um away" \
    [$mux getName] [expr {$wanted + 1}] $levels $core_depth [$nearest getName] [expr {$best / [$block getDbUnitsPerMicron]}]]
}
global_connect

detailed_placement
check_placement -verbose

# tree figures with the ideal constraints still read
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

write_db $flow_dir/cts.odb
