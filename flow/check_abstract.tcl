set failures 0

proc judge {item passed detail} {
  puts [format "%-10s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr ::failures
  }
}

source flow/final_paths.tcl
set cell [final_path HANDOFF_NAME pasodoble_feq]
set folder $::env(ABSTRACT_DIR)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(FINAL_ODB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc units {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# abstract as written: its cell name, pins with their use and shapes, and
# obstructions
set file [open $folder/$cell.lef]
set macros {}
set foreigns {}
set ends {}
set size {}
set pins {}
set pin_shapes {}
set obstructions {}
set section none
set layer {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list [units $width] [units $height]]
  } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
    set section pin
    dict set pins $pin {}
    dict set pin_shapes $pin {}
  } elseif {[regexp {^  OBS$} $line]} {
    set section obs
  } elseif {[regexp {^  END} $line]} {
    set section none
  } elseif {[regexp {^\s*USE (\S+) ;} $line -> use] && $section eq "pin"} {
    dict set pins $pin $use
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {units $value}]
    switch $section {
      pin {dict lappend pin_shapes $pin [list $layer {*}$box]}
      obs {lappend obstructions [list $layer {*}$box]}
      default {error "a RECT outside a pin or OBS: $line"}
    }
  } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
    lappend macros $macro
  } elseif {[regexp {^  FOREIGN (\S+) } $line -> foreign]} {
    lappend foreigns $foreign
  } elseif {[regexp {^END (\S+)$} $line -> ended]} {
    lappend ends $ended
  } elseif {[regexp {^\s*(RECT|POLYGON)} $line]} {
    error "unread shape: $line"
  }
}
close $file

# cell name, which the chip's GDS, netlist and Liberty views share
judge name [expr {$macros eq [list $cell] && $foreigns eq [list $cell] && $cell in $ends}] \
  "macro [join $macros], foreign [join $foreigns], expected $cell (database top [$block getName])"

# size
set die [$block getDieArea]
judge size [expr {$size eq [list [$die dx] [$die dy]]}] \
  "[microns [lindex $size 0]] x [microns [lindex $size 1]] um, die [microns [$die dx]] x [microns [$die dy]] um"

# signal pins: names, layers, places and sides
proc side_of {box} {
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$x1 >= [$die xMax]} {return east}
  if {$x0 <= [$die xMin]} {return west}
  if {$y1 >= [$die yMax]} {return north}
  if {$y0 <= [$die yMin]} {return south}
  return inside
}

set missing {}
set moved {}
set wrong_side {}
set east {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [expr {[$bterm getSigType] eq "POWER" ? "POWER" : "GROUND"}] [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
    continue
  }
  if {![dict exists $pins $name]} {
    lappend missing $name
    continue
  }
  set written [dict get $pin_shapes $name]
  if {[lsort $written] ne [lsort $shapes] || [lsort -unique [lmap shape $written {lindex $shape 0}]] ni {M4 M6}} {
    lappend moved $name
  }
  switch -glob $name {
    wt_* - rs_* - eq_* {set wanted east}
    rf_rx_* {set wanted west}
    default {set wanted north}
  }
  set side [side_of [lrange [lindex $written 0] 1 end]]
  if {$side ne $wanted} {
    lappend wrong_side "$name ($side)"
  }
  if {$side eq "east"} {
    lassign [lindex $written 0] layer x0 y0 x1 y1
    lappend east [list $name [expr {($y0 + $y1) / 2}]]
  }
}
set signal_pins [dict keys [dict filter $pins value SIGNAL CLOCK]]
set extra [lmap name $signal_pins {expr {[$block findBTerm $name] eq "NULL" ? $name : [continue]}}]
judge pin_names [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  [string trim "[llength $signal_pins] signal pins, [llength $missing] of the database missing [lrange $missing 0 3], [llength $extra] unknown [lrange $extra 0 3]"]
judge pin_shapes [expr {[llength $moved] == 0}] [string trim "[llength $moved] pins off their layer (M4, M6) or place in the database [lrange $moved 0 3]"]
judge pin_sides [expr {[llength $wrong_side] == 0}] [string trim "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 3]"]

# east pins north to south in the neighbours' order
set expected {}
foreach group {wt rs eq} {
  lappend expected ${group}_valid ${group}_last ${group}_ready
  for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend expected "${group}_data\[$bit\]"
  }
}
set found [lmap pin [lsort -integer -decreasing -index 1 $east] {lindex $pin 0}]
set first_difference [lsearch -exact -not [lmap a $expected b $found {expr {$a eq $b}}] 1]
judge east_order [expr {$found eq $expected}] [expr {$found eq $expected ? "[llength $found] pins north to south as the neighbours expect" : \
  "position $first_difference holds [lindex $found $first_difference], expected [lindex $expected $first_difference]"}]

# supply pins
set wrong_supply {}
dict for {name supply} $supplies {
  lassign $supply use layers
  set written [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
  set written_layers [lsort -unique [lmap shape $written {lindex $shape 0}]]
  if {![dict exists $pins $name] || [dict get $pins $name] ne $use || $written_layers ne $layers} {
    lappend wrong_supply "$name ($written_layers, database $layers)"
  }
}
judge supply_pins [expr {[dict size $supplies] == 2 && [llength $wrong_supply] == 0}] \
  [string trim "[join [dict keys $supplies] { and }] on [lsort -unique [concat {*}[lmap supply [dict values $supplies] {lindex $supply 1}]]], [llength $wrong_supply] differ [lrange $wrong_supply 0 1]"]

# obstructions over the core on every layer that the block uses: the signal
# routing layers, the layers of the supply grid and of the pins
set used {}
set lowest [$block getMinRoutingLayer]
set highest [$block getMaxRoutingLayer]
for {set level 1} {$level <= $highest} {incr level} {
  lappend used [[$tech findRoutingLayer $level] getName]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend used [[$box getTechLayer] getName]
      }
    }
  }
}
dict for {name shapes} $pin_shapes {
  lappend used {*}[lmap shape $shapes {lindex $shape 0}]
}
set used [lsort -unique $used]
set core [$block getCoreArea]
set open_layers {}
foreach layer $used {
  set covered 0
  foreach obstruction $obstructions {
    lassign $obstruction obstruction_layer x0 y0 x1 y1
    if {$obstruction_layer eq $layer && $x0 <= [$core xMin] && $y0 <= [$core yMin] && $x1 >= [$core xMax] && $y1 >= [$core yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_layers $layer
  }
}
judge obstructions [expr {[llength $open_layers] == 0}] "core obstructed on [llength $used] layers ([join $used { }]), open on [expr {[llength $open_layers] ? $open_layers : {none}}]"

# keep-out: the PHY and its ring, within the die, on M1 to M7 in a rectangle
# of its own, so that it stays when the chip trims the core obstruction
set phy_box [[$block findInst u_phy] getBBox]
set ring [units 5.0]
set ring_box [list [expr {[$phy_box xMin] - $ring}] [expr {[$phy_box yMin] - $ring}] [expr {[$phy_box xMax] + $ring}] [expr {[$phy_box yMax] + $ring}]]
lassign $ring_box ring_x0 ring_y0 ring_x1 ring_y1
set inside [list [expr {max($ring_x0, [$die xMin])}] [expr {max($ring_y0, [$die yMin])}] \
  [expr {min($ring_x1, [$die xMax])}] [expr {min($ring_y1, [$die yMax])}]]
set short {}
for {set level 1} {$level <= 7} {incr level} {
  set layer [[$tech findRoutingLayer $level] getName]
  if {[list $layer {*}$inside] ni $obstructions} {
    lappend short $layer
  }
}
judge keep_out [expr {[llength $short] == 0}] \
  "PHY [lmap value [list [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]] {microns $value}] and 5 um ring, [lmap value $inside {microns $value}] within the die, missing on [expr {[llength $short] ? $short : {none}}]"

# the part outside the die, in the text and in the chip's blockage script
set outside {}
if {$ring_x0 < [$die xMin]} {
  lappend outside [list $ring_x0 $ring_y0 [$die xMin] $ring_y1]
}
if {$ring_x1 > [$die xMax]} {
  lappend outside [list [$die xMax] $ring_y0 $ring_x1 $ring_y1]
}
if {$ring_y0 < [$die yMin]} {
  lappend outside [list [expr {max($ring_x0, [$die xMin])}] $ring_y0 [expr {min($ring_x1, [$die xMax])}] [$die yMin]]
}
if {$ring_y1 > [$die yMax]} {
  lappend outside [list [expr {max($ring_x0, [$die xMin])}] [$die yMax] [expr {min($ring_x1, [$die xMax])}] $ring_y1]
}
set text_parts {}
set file [open $folder/${cell}_keepout.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^outside \S+ (.*)$} $line -> values]} {
    lappend text_parts [lmap value $values {units $value}]
  }
}
close $file
set script_parts {}
set script_layers {}
set file [open $folder/${cell}_keepout.tcl]
foreach line [split [read $file] \n] {
  if {[regexp "^set ${cell}_keepout_parts \\{(.*)\\}$" $line -> values]} {
    set script_parts [lmap part $values {lmap value $part {units $value}}]
  }
  regexp "^set ${cell}_keepout_layers \\{(.*)\\}$" $line -> script_layers
}
close $file
set signal_layers [lmap level {1 2 3 4 5 6 7} {[$tech findRoutingLayer $level] getName}]
judge outside [expr {$text_parts eq $outside && $script_parts eq $outside && $script_layers eq $signal_layers}] \
  "[llength $outside] parts of the ring past the die [lmap part $outside {lmap value $part {microns $value}}], text [lmap part $text_parts {lmap value $part {microns $value}}], blockage script [lmap part $script_parts {lmap value $part {microns $value}}] on $script_layers"

if {$failures} {
  puts "check_abstract: FAIL, $failures items"
  exit 1
}
puts "check_abstract: PASS"
