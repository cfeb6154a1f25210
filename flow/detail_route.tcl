read_db build/flow/global_route.odb

# The router finds no access point on a pin that lies off its grid. An east
# pin runs along its layer, and its centre goes onto the nearest track of
# that layer. A north pin stands across its layer, and it is reached only
# where its centre lies on a multiple of its width. Each pin moves by less
# than one track pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box yMax] >= [$die yMax]} {
    set x [expr {[$box dx] * round(double($x) / [$box dx])}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set nearest [lindex [[$block findTrackGrid $layer] getGridY] 0]
    foreach track [[$block findTrackGrid $layer] getGridY] {
      if {abs($track - $y) < abs($nearest - $y)} {
        set nearest $track
      }
    }
    set y $nearest
  } else {
    continue
  }
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
}

# signals on M2 to M7 over the guides of global routing, M1 for pin access only
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc build/flow/detail_route_drc.rpt -verbose 1

# the technology LEF has no antenna rules, so this is expected to find none.
check_antennas -report_file build/flow/detail_route_antennas.rpt

write_db build/flow/detail_route.odb
