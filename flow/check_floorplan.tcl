set failures 0

proc judge {item passed detail} {
  puts [format "%-10s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_of {block box} {
  return [expr {[microns $block [$box getDX]] * [microns $block [$box getDY]]}]
}

# outline at the floorplan
set floorplan [open_block $::env(FLOORPLAN_ODB)]
set core [$floorplan getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
judge outline [expr {abs($aspect - 1.6) <= 0.01}] [format "core %.2f x %.2f um, %.3f wide for one tall (1.6)" \
  [microns $floorplan [$core dx]] [microns $floorplan [$core dy]] $aspect]

# everything else on the placed design
set block [open_block $::env(PLACED_ODB)]
set core [$block getCoreArea]

# utilization of the placed or routed design, fill aside. The outline is
# fixed from the routed area, so a placed design without its clock trees and
# repair buffers lies below 52 %.
set used 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set used [expr {$used + [area_of $block [$inst getBBox]]}]
  }
}
set utilization [expr {100 * $used / ([microns $block [$core dx]] * [microns $block [$core dy]])}]
judge utilization [expr {$utilization <= 53}] [format "%.2f %% of the core (52 at the routed design, at most 53)" $utilization]

# PHY on the west edge near the middle
set phy [$block findInst u_phy]
set phy_box [$phy getBBox]
set west_gap [microns $block [expr {[$phy_box xMin] - [$core xMin]}]]
set offset [microns $block [expr {([$phy_box yMin] + [$phy_box yMax] - [$core yMin] - [$core yMax]) / 2}]]
judge phy_position [expr {abs($west_gap) < 0.5 && abs($offset) <= 20}] \
  [format "%.2f um from the west edge, centre %.2f um from the middle (within 20)" $west_gap $offset]

# keep-out ring free of cells
set ring [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set ring_x0 [expr {[$phy_box xMin] - $ring}]
set ring_y0 [expr {[$phy_box yMin] - $ring}]
set ring_x1 [expr {[$phy_box xMax] + $ring}]
set ring_y1 [expr {[$phy_box yMax] + $ring}]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst eq $phy || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $ring_x1 && [$box xMax] > $ring_x0 && [$box yMin] < $ring_y1 && [$box yMax] > $ring_y0} {
    lappend intruders [$inst getName]
  }
}
judge keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside the 5 um ring [lrange $intruders 0 2]"

# no signal layer open over the PHY
set tech [[$block getDataBase] getTech]
set phy_master [$phy getMaster]
set open_layers {}
for {set level 1} {$level <= 7} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set covered 0
  foreach obstruction [$phy_master getObstructions] {
    if {[$obstruction getTechLayer] eq $layer && [$obstruction getDX] >= [$phy_master getWidth] && [$obstruction getDY] >= [$phy_master getHeight]} {
      set covered 1
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [$phy_box xMin] && [$box yMin] <= [$phy_box yMin] \
        && [$box xMax] >= [$phy_box xMax] && [$box yMax] >= [$phy_box yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers [$layer getName]
  }
}
judge phy_blockage [expr {[llength $open_layers] == 0}] "signal layers open over the PHY: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# signal layers
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
judge routing_layers [expr {[$lowest getRoutingLevel] >= 1 && [$highest getRoutingLevel] <= 7}] \
  "signals on [$lowest getName] to [$highest getName] (within M1 to M7)"

# pin sides, layers and the east order
proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc side_of {block bterm} {
  set box [pin_box $bterm]
  set die [$block getDieArea]
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  return inside
}

set wrong_side {}
set wrong_layer {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    wt_* - rs_* - eq_* {set wanted east}
    rf_rx_* {set wanted west}
    default {set wanted north}
  }
  set side [side_of $block $bterm]
  if {$side ne $wanted} {
    lappend wrong_side "$name ($side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni {M4 M6}} {
        lappend wrong_layer "$name ([[$box getTechLayer] getName])"
      }
    }
  }
  if {$side eq "east"} {
    set box [pin_box $bterm]
    lappend east [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
judge pin_sides [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 3]"
judge pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pin shapes off M4 and M6 [lrange $wrong_layer 0 3]"

set expected {}
foreach group {wt rs eq} {
  lappend expected ${group}_valid ${group}_last ${group}_ready
  for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend expected "${group}_data\[$bit\]"
  }
}
set found [lmap pin [lsort -real -decreasing -index 1 $east] {lindex $pin 0}]
set first_difference [lsearch -exact -not [lmap a $expected b $found {expr {$a eq $b}}] 1]
judge east_order [expr {$found eq $expected}] [expr {$found eq $expected ? "[llength $found] pins north to south as the neighbours expect" : \
  "position $first_difference holds [lindex $found $first_difference], expected [lindex $expected $first_difference]"}]

set core_y0 [$core yMin]
set third [expr {[$core dy] / 3.0}]
set misplaced {}
foreach pin $east {
  lassign $pin name y
  set wanted [expr {[string match wt_* $name] ? 2 : [string match rs_* $name] ? 1 : 0}]
  if {int(($y - $core_y0) / $third) != $wanted} {
    lappend misplaced $name
  }
}
judge east_thirds [expr {[llength $misplaced] == 0}] "[llength $misplaced] east pins outside their third (wt north, rs middle, eq south) [lrange $misplaced 0 3]"

# SRAM pins towards their logic
# on each read-data net, the cell nearest to the SRAM pin must lie on the side
# of the macro that carries its pins.
proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}
proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set facing_away {}
set srams 0
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  incr srams
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set centre [centre_x [$inst getBBox]]
  set nets 0
  set towards 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    set cells [lmap other [$net getITerms] {$other getInst}]
    set pin [$iterm getBBox]
    set nearest ""
    set distance inf
    foreach cell $cells {
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      set box [$cell getBBox]
      set here [expr {abs([centre_x $box] - [centre_x $pin]) + abs([centre_y $box] - [centre_y $pin])}]
      if {$here < $distance} {
        set distance $here
        set nearest [centre_x $box]
      }
    }
    if {$nearest ne ""} {
      incr nets
      incr towards [expr {$pins_east == ($nearest > $centre)}]
    }
  }
  if {$nets == 0 || $towards < 0.75 * $nets} {
    lappend facing_away "[$inst getName] ($towards of $nets)"
  }
}
judge sram_orientation [expr {$srams > 0 && [llength $facing_away] == 0}] \
  "[expr {$srams - [llength $facing_away]}] of $srams SRAMs face the cells that take their read data [lrange $facing_away 0 1]"

# scan flops, synchronizer stages plain. A second stage takes its first
# stage through at most three gates of the synchronous clear.
proc from_first_stage {net depth} {
  foreach driver [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set source [$driver getInst]
    if {[string match *first_stage* [$source getName]]} {
      return 1
    }
    if {$depth == 0 || [[$source getMaster] isSequential]} {
      return 0
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [from_first_stage [$input getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
set plain_stages 0
set wrong_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    if {[string match *first_stage* $name]} {
      lappend wrong_flops "$name (scan)"
    }
  } elseif {[string match DFF* $master]} {
    if {[string match *first_stage* $name] || [from_first_stage [[$inst findITerm D] getNet] 3]} {
      incr plain_stages
    } else {
      lappend wrong_flops "$name (plain)"
    }
  }
}
judge scan_flops [expr {[llength $wrong_flops] == 0}] \
  "$scan_flops scan flops, $plain_stages synchronizer stages plain, [llength $wrong_flops] others [lrange $wrong_flops 0 2]"

# scan chains, once stitched
proc source_master {net} {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        return [source_master [[$cell findITerm A] getNet]]
      }
      return $master
    }
  }
  return ""
}

set tied 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [string match TIE* [source_master [$bterm getNet]]]} {
    incr tied
  }
}
if {$tied > 0} {
  puts [format "%-10s %-22s %s" "NOT JUDGED" scan_chains "$tied scan outputs are still tied off, so the chains are not stitched yet"]
} else {
  # the next flop of a chain, or the scan output where it ends, through chain
  # buffers, hold buffers and lockup latches
  proc chain_step {net depth} {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        return [list flop [$load getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list end [$bterm getName]]
      }
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$depth > 0 && [$load isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal]} {
            set step [chain_step [$output getNet] [expr {$depth - 1}]]
            if {$step ne ""} {
              return $step
            }
          }
        }
      }
    }
    return ""
  }

  set lengths {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set length 0
    set step [chain_step [$bterm getNet] 12]
    while {[lindex $step 0] eq "flop" && $length < 100000} {
      incr length
      set step [chain_step [[[lindex $step 1] findITerm QN] getNet] 12]
    }
    if {[lindex $step 0] ne "end"} {
      lappend broken [$bterm getName]
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  judge scan_chains [expr {[llength $lengths] == 8 && [llength $broken] == 0 && $longest - $shortest <= 10}] \
    "[llength $lengths] chains of $shortest to $longest flops, [llength $broken] broken (8, balanced within 10)"
}

# SLVT share of the standard cells, fill and taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
judge slvt_share [expr {$cells > 0 && $share <= 25}] [format "%d of %d cells SLVT, %.1f %% (at most 25)" $slvt $cells $share]

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
