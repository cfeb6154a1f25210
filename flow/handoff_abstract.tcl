source flow/final_paths.tcl
set name [final_path HANDOFF_NAME pasodoble_feq]
read_db $final_dir/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

write_abstract_lef -bloat_occupied_layers $handoff/abstract.lef.raw

# PHY and its ring, and the part of the ring that lies inside the die
set die [$block getDieArea]
set phy_box [[$block findInst u_phy] getBBox]
set ring [expr {round(5.0 * $dbu)}]
set ring_x0 [expr {[$phy_box xMin] - $ring}]
set ring_y0 [expr {[$phy_box yMin] - $ring}]
set ring_x1 [expr {[$phy_box xMax] + $ring}]
set ring_y1 [expr {[$phy_box yMax] + $ring}]
set inside [list [expr {max($ring_x0, [$die xMin])}] [expr {max($ring_y0, [$die yMin])}] \
  [expr {min($ring_x1, [$die xMax])}] [expr {min($ring_y1, [$die yMax])}]]

# The PHY stands a core margin in from the west edge, so its ring reaches
# past the die. Those parts go to the chip as blockages of its own.
set outside {}
if {$ring_x0 < [$die xMin]} {
  lappend outside [list west $ring_x0 $ring_y0 [$die xMin] $ring_y1]
}
if {$ring_x1 > [$die xMax]} {
  lappend outside [list east [$die xMax] $ring_y0 $ring_x1 $ring_y1]
}
if {$ring_y0 < [$die yMin]} {
  lappend outside [list south [expr {max($ring_x0, [$die xMin])}] $ring_y0 [expr {min($ring_x1, [$die xMax])}] [$die yMin]]
}
if {$ring_y1 > [$die yMax]} {
  lappend outside [list north [expr {max($ring_x0, [$die xMin])}] [$die yMax] [expr {min($ring_x1, [$die xMax])}] $ring_y1]
}

# keep-out obstruction on every signal layer up to M7
set signal_layers {}
for {set level 1} {$level <= 7} {incr level} {
  lappend signal_layers [[$tech findRoutingLayer $level] getName]
}
set keepout {}
foreach layer $signal_layers {
  lappend keepout "    LAYER $layer ;" "      RECT [join [lmap value $inside {microns $value}]] ;"
}
set raw [open $handoff/abstract.lef.raw]
set lines [split [read $raw] \n]
close $raw
set at [lsearch -exact $lines "  OBS"]
if {$at < 0} {
  error "write_abstract_lef wrote no OBS section"
}

# the macro takes the hand-off's cell name
set top [$block getName]
foreach pattern [list "MACRO $top" "  FOREIGN $top *" "END $top"] {
  set index [lsearch -all -glob $lines $pattern]
  if {[llength $index] != 1} {
    error "write_abstract_lef wrote [llength $index] lines of the form $pattern"
  }
  lset lines $index [regsub $top [lindex $lines $index] $name]
}
set lef [open $handoff/$name.lef w]
puts $lef "# written by flow/handoff_abstract.tcl from $final_dir/final.odb"
puts -nonewline $lef [join [linsert $lines [expr {$at + 1}] {*}$keepout] \n]
close $lef
file delete $handoff/abstract.lef.raw

# The RF lanes enter the west edge through the outside part on M4, so that
# layer keeps a corridor over the lane pins there. Lanes are the only wires
# that reach it, since the block is obstructed behind the edge.
set pitch [[$tech findLayer M4] getPitch]
set lane_y0 [$die yMax]
set lane_y1 [$die yMin]
foreach bterm [$block getBTerms] {
  if {[string match rf_rx_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set lane_y0 [expr {min($lane_y0, [$box yMin] - $pitch)}]
    set lane_y1 [expr {max($lane_y1, [$box yMax] + $pitch)}]
  }
}

# coordinates for the chip, in um in the block's own frame
set text [open $handoff/${name}_keepout.txt w]
puts $text "# written by flow/handoff_abstract.tcl from $final_dir/final.odb"
puts $text "die [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]]"
puts $text "phy [join [lmap value [list [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]] {microns $value}]]"
puts $text "ring [join [lmap value [list $ring_x0 $ring_y0 $ring_x1 $ring_y1] {microns $value}]]"
puts $text "inside [join [lmap value $inside {microns $value}]]"
foreach part $outside {
  puts $text "outside [lindex $part 0] [join [lmap value [lrange $part 1 end] {microns $value}]]"
}
puts $text "lanes M4 [microns $lane_y0] [microns $lane_y1]"
puts $text "layers $signal_layers"
close $text

# The chip's floorplan sources this file and calls the procedure with the
# block's instance. It adds the outside parts as a placement blockage and as
# obstructions on every signal layer, with the M4 corridor left for the lanes.
# Its variables and procedures carry the cell name, so that a chip can
# source the files of both variants.
set script [open $handoff/${name}_keepout.tcl w]
puts $script "# written by flow/handoff_abstract.tcl from $final_dir/final.odb"
puts $script "set ${name}_keepout_parts {[lmap part $outside {lmap value [lrange $part 1 end] {microns $value}}]}"
puts $script "set ${name}_keepout_lanes {[microns $lane_y0] [microns $lane_y1]}"
puts $script "set ${name}_keepout_layers {$signal_layers}"
puts $script [string map [list pasodoble_feq $name] {
# a box of the block's frame in the chip, from the instance's orientation
# and the lower left corner of its outline
proc pasodoble_feq_place {instance box} {
  lassign $box x0 y0 x1 y1
  set width [[$instance getMaster] getWidth]
  set height [[$instance getMaster] getHeight]
  set corners {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$instance getOrient] {
      R0 { lappend corners $x $y }
      MX { lappend corners $x [expr {$height - $y}] }
      MY { lappend corners [expr {$width - $x}] $y }
      R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
      R90 { lappend corners [expr {$height - $y}] $x }
      R270 { lappend corners $y [expr {$width - $x}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
    }
  }
  lassign $corners ax ay bx by
  set outline [$instance getBBox]
  return [list [expr {[$outline xMin] + min($ax, $bx)}] [expr {[$outline yMin] + min($ay, $by)}] \
    [expr {[$outline xMin] + max($ax, $bx)}] [expr {[$outline yMin] + max($ay, $by)}]]
}

proc pasodoble_feq_keepout {instance_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set instance [$block findInst $instance_name]
  lassign [lmap value $::pasodoble_feq_keepout_lanes {expr {round($value * $dbu)}}] lane_y0 lane_y1
  foreach part $::pasodoble_feq_keepout_parts {
    lassign [lmap value $part {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBlockage_create $block {*}[pasodoble_feq_place $instance [list $x0 $y0 $x1 $y1]]

    # M4 left open over the lane pins
    set m4 {}
    if {$lane_y0 > $y0} {
      lappend m4 [list $x0 $y0 $x1 [expr {min($lane_y0, $y1)}]]
    }
    if {$lane_y1 < $y1} {
      lappend m4 [list $x0 [expr {max($lane_y1, $y0)}] $x1 $y1]
    }
    foreach layer $::pasodoble_feq_keepout_layers {
      set boxes [expr {$layer eq "M4" ? $m4 : [list [list $x0 $y0 $x1 $y1]]}]
      foreach box $boxes {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}[pasodoble_feq_place $instance $box]
      }
    }
  }
}}]
close $script
puts "abstract: keep-out [join [lmap value $inside {microns $value}]] on $signal_layers, [llength $outside] parts outside the die"
