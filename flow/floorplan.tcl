set platform $::env(FLOW_HOME)/platforms/asap7

# libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef views/rflink_phy.lef
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_verilog $flow_dir/synth.v
link_design pasodoble_feq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The outline is fixed at RTL freeze from the standard-cell area of the
# first full pass after its clock trees and their repair (run r04), with scan
# flops, clock and repair buffers, taps aside. Macros are counted from the
# netlist. The four-stream derivative gives its own area in
# FLOORPLAN_CELL_AREA.
set cell_area [expr {[info exists ::env(FLOORPLAN_CELL_AREA)] ? $::env(FLOORPLAN_CELL_AREA) : 10140.1}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  }
}

# macros by master and hierarchy
set buffers {}
set fft_banks {}
set weight_banks {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend buffers $name
    }
    fakeram_256x64 {
      if {[string match u_wt.* $name]} {
        lappend weight_banks $name
      } else {
        lappend fft_banks $name
      }
    }
  }
}
set buffers [lsort -dictionary $buffers]
set fft_banks [lsort -dictionary $fft_banks]
set weight_banks [lsort -dictionary $weight_banks]
if {[llength $fft_banks] != 4 || [llength $weight_banks] != 2 || [llength $buffers] % 3} {
  error "unexpected macros: [llength $buffers] buffers, [llength $fft_banks] FFT banks, [llength $weight_banks] weight banks"
}
puts "macros: [llength $buffers] stream buffers, 4 FFT banks, 2 weight banks"

# the gates that a buffer's read data reach, each with its depth, through the
# read multiplexer towards the engine register.
proc read_cone {name levels} {
  set reached {}
  set nets {}
  foreach iterm [[$::block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $reached [$cell getName]]} {
          continue
        }
        dict set reached [$cell getName] $level
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $reached
}

# depth at which the read data of two buffers first meet
proc meeting_depth {first second} {
  set depth inf
  dict for {cell level} $::cone($first) {
    if {[dict exists $::cone($second) $cell]} {
      set depth [expr {min($depth, max($level, [dict get $::cone($second) $cell]))}]
    }
  }
  return $depth
}

# buffers whose read data meet first share a unit, so that the multiplexer
# gates between them sit in the unit's channel. synthesis decides how the
# multiplexer is built, so the groups are found in the netlist. a group holds
# one buffer for each stream, up to the four slots of a unit.
set streams [expr {[llength $buffers] / 3}]
set per_unit [expr {min($streams, 4)}]
foreach name $buffers {
  set cone($name) [read_cone $name 6]
}
set remaining $buffers
set ordered {}
while {[llength $remaining] > 0} {
  set group [list [lindex $remaining 0]]
  set remaining [lrange $remaining 1 end]
  while {[llength $group] < $per_unit && [llength $remaining] > 0} {
    set best [lindex $remaining 0]
    set best_depth inf
    foreach candidate $remaining {
      foreach member $group {
        set depth [meeting_depth $member $candidate]
        if {$depth < $best_depth} {
          set best $candidate
          set best_depth $depth
        }
      }
    }
    lappend group $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
  }
  lappend ordered {*}$group
}
set buffers $ordered

# With FLOORPLAN_BUFFER_ORDER set to stream, unit k holds macro k of every
# stream instead, even streams in the north row and odd ones in the south,
# so that each stream's three macros stand in one row. The derivative uses
# it, since at four streams the read multiplexer meets across streams and
# macros alike and the netlist groups mix the rows.
if {[info exists ::env(FLOORPLAN_BUFFER_ORDER)] && $::env(FLOORPLAN_BUFFER_ORDER) eq "stream"} {
  set slot_streams {}
  foreach parity {0 1} {
    for {set stream $parity} {$stream < $streams} {incr stream 2} {
      lappend slot_streams $stream
    }
  }
  set keyed {}
  foreach name $buffers {
    if {![regexp {g_stream\\?\[(\d+)\\?\]\.u_buf\.g_macro\\?\[(\d+)\\?\]} $name -> stream macro]} {
      error "stream buffer $name has no stream and macro index"
    }
    lappend keyed [list $macro [lsearch -exact $slot_streams $stream] $name]
  }
  set buffers {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend buffers [lindex $entry 2]
  }
}

set core_margin 2.16

# place_macro moves each SRAM onto the M4 track grid, mirrored ones too. macros
# flush with the north edge are asked for half a track lower, so that the move
# keeps them inside the core.
set north_edge_offset 0.024

proc place_sram {name x y orient} {
  place_macro -macro_name $name -location [list [expr {$::core_margin + $x}] [expr {$::core_margin + $y}]] -orientation $orient
}

set sram_width 16.72
set buffer_height 84.0
set bank_height 42.0
set phy_width 30.0
set phy_height 55.0

# the PHY halo keeps rows, and so cells and taps, 5 um away from it.
set keepout 5.0
set phy [$block findInst u_phy]
set ring [expr {round($keepout * $dbu)}]
odb::dbBox_create $phy $ring $ring $ring $ring

# taps count towards the utilization but exist only once rows are cut, so
# the core is sized twice, the second time with the tap density of the first.
set target 0.52
set aspect 1.6
set tap_density 0.0
foreach pass {first second} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  set core_area [expr {($cell_area + $macro_area) / ($target - $tap_density)}]
  set core_height [expr {0.54 * round(sqrt($core_area / $aspect) / 0.54)}]
  set core_width [expr {0.054 * round($aspect * $core_height / 0.054)}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  # the north edge lies half a wire width above an M6 track, so that the
  # north pins end on track edges
  set die_height [expr {0.064 * ceil(($core_height + 2 * $core_margin - 0.032) / 0.064) + 0.032}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl

  # PHY on the west edge, centred, its pins on M4 tracks
  set phy_y [expr {0.048 * round(($core_margin + $core_height / 2 - $phy_height / 2) / 0.048)}]
  $phy setOrient R0
  $phy setLocation [expr {round($core_margin * $dbu)}] [expr {round($phy_y * $dbu)}]
  $phy setPlacementStatus FIRM

  # stream buffers stand in units of up to four slots, two in the north row
  # and two in the south row, flush with the edges, with their pins facing the
  # unit's channel. the north row is mirrored so that the address and control
  # pins of both rows face the middle band.
  set channel 12.0
  set west_logic 10.0
  set buffer_x [expr {$phy_width + $keepout + $west_logic}]
  set buffer_end 0.0
  set index 0
  foreach name $buffers {
    set slot [expr {$index % $per_unit}]
    set x [expr {$buffer_x + ($index / $per_unit) * (2 * $sram_width + $channel) + ($slot % 2) * ($sram_width + $channel)}]
    if {$slot < 2} {
      place_sram $name $x [expr {$core_height - $buffer_height - $north_edge_offset}] [expr {$slot ? "MX" : "R180"}]
    } else {
      place_sram $name $x 0 [expr {$slot % 2 ? "R0" : "MY"}]
    }
    set buffer_end [expr {max($buffer_end, $x + $sram_width)}]
    incr index
  }

  # weight banks at the north of the east region, pins east, set back from the
  # edge for the east pins and their registers. the FFT banks stand west of
  # them, two on each side of the butterfly datapath, pins facing it.
  set east_margin 26.0
  set datapath_width 34.0
  set fft_width [expr {2 * $sram_width + $datapath_width}]
  set fft_x [expr {max($core_width - $east_margin - $sram_width - $fft_width, $buffer_end)}]
  # The derivative's core is wider than the buffer rows and the engine need.
  # The engine then keeps its distance from the rows (FLOORPLAN_ENGINE_GAP),
  # because the buffer read and the stream select cross that gap in one
  # cycle, and the added width goes to the east region.
  if {[info exists ::env(FLOORPLAN_ENGINE_GAP)]} {
    set fft_x [expr {$buffer_end + $::env(FLOORPLAN_ENGINE_GAP)}]
  }
  set weight_x [expr {$fft_x + $fft_width}]
  if {$weight_x + $sram_width > $core_width} {
    error "the east region does not fit: weight banks end at [expr {$weight_x + $sram_width}] of $core_width um"
  }
  set stack_gap 0.5
  place_sram [lindex $weight_banks 0] $weight_x [expr {$core_height - 2 * $bank_height - $stack_gap - $north_edge_offset}] MY
  place_sram [lindex $weight_banks 1] $weight_x [expr {$core_height - $bank_height - $north_edge_offset}] R180
  set lower [expr {$core_height / 2 - $bank_height - $stack_gap / 2}]
  set upper [expr {$core_height / 2 + $stack_gap / 2}]
  # FLOORPLAN_FFT_FACING west (the derivative) turns banks 0 and 1 to face
  # west as banks 2 and 3 do. The engine's permute registers take the read
  # data of all four banks and also the load register's word, whose 128 bits
  # come from the buffer rows to the west; the placer puts them beside the
  # load register, west of banks 0 and 1, and all four banks' read data leave
  # westwards.
  set west [expr {[info exists ::env(FLOORPLAN_FFT_FACING)] && $::env(FLOORPLAN_FFT_FACING) eq "west"}]
  place_sram [lindex $fft_banks 0] $fft_x $lower [expr {$west ? "R0" : "MY"}]
  place_sram [lindex $fft_banks 1] $fft_x $upper [expr {$west ? "MX" : "R180"}]
  place_sram [lindex $fft_banks 2] [expr {$weight_x - $sram_width}] $lower R0
  place_sram [lindex $fft_banks 3] [expr {$weight_x - $sram_width}] $upper MX

  # rows and taps
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + [area_of [$inst getMaster]]}]
    }
  }
  set tap_density [expr {$tap_area / ($core_width * $core_height)}]
  set utilization [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
  puts [format "%s pass: core %.3f x %.3f um, taps %.0f um2, utilization %.2f %%" $pass $core_width $core_height $tap_area [expr {100 * $utilization}]]
}

# PHY keep-out ring
set phy_box [$phy getBBox]
set phy_x0 [microns [$phy_box xMin]]
set phy_y0 [microns [$phy_box yMin]]
set phy_x1 [microns [$phy_box xMax]]
set phy_y1 [microns [$phy_box yMax]]
create_blockage -region [list $phy_x0 [expr {$phy_y0 - $keepout}] [expr {$phy_x1 + $keepout}] [expr {$phy_y1 + $keepout}]]

# signal layers
set_routing_layers -signal M2-M7 -clock M4-M7

# pins sit on M4 and M6 only. east pins alternate between the two so that
# neighbours are on different layers. A pin standing across its layer left an
# M4 or M6 shape that is not a rectangle wherever the router joined it (117
# markers in r05), and on the top track alone no via fits below the edge
# (r07), so north pins are M6 bars from the second track to the edge.
set pin_layers {M4 M6}
set pin_widths {0.024 0.032}
set pin_length 0.24

# The router finds no access point on a pin off its grid, so an east pin's
# centre goes onto the nearest track of its layer.
proc nearest_track {layer offset} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set target [expr {round($offset * $dbu)}]
  set nearest [lindex [$grid getGridY] 0]
  foreach track [$grid getGridY] {
    if {abs($track - $target) < abs($nearest - $target)} {
      set nearest $track
    }
  }
  return [expr {double($nearest) / $dbu}]
}

proc place_pins_along {names side start step} {
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $step}]
    switch $side {
      east {
        set layer [lindex $::pin_layers [expr {$index % 2}]]
        set width [lindex $::pin_widths [expr {$index % 2}]]
        set location [list [expr {$::die_width - $::pin_length / 2}] [nearest_track $layer $offset]]
        set size [list $::pin_length $width]
      }
      north {
        set layer M6
        set location [list $offset [expr {$::die_height - 0.048}]]
        set size [list $::pin_length 0.096]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# east edge, one third for each interface, north to south
set third [expr {$core_height / 3}]
set group_top [expr {$core_margin + $core_height}]
foreach group {wt rs eq} {
  set names [list ${group}_valid ${group}_last ${group}_ready]
  for {set bit 63} {$bit >= 0} {incr bit -1} {
    lappend names "${group}_data\[$bit\]"
  }
  set step [expr {$third / ([llength $names] + 1)}]
  place_pins_along $names east [expr {$group_top - $step}] [expr {-$step}]
  set group_top [expr {$group_top - $third}]
}

# north edge: ring and its reset over the west region, the core clock and
# reset above the FFT engine, scan over the buffers
set ring_pins [list ring_clk ring_rst_n ring_in_frame ring_out_frame]
for {set bit 7} {$bit >= 0} {incr bit -1} {
  lappend ring_pins "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
place_pins_along $ring_pins north [expr {$core_margin + 4.0}] 2.0
set engine_middle [expr {$core_margin + $fft_x + $fft_width / 2}]
place_pins_along {core_rst_n core_clk} north [expr {$engine_middle - 2.0}] 2.0
set scan_pins [list scan_mode scan_en]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend scan_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
place_pins_along $scan_pins north [expr {$core_margin + $buffer_x + 10.0}] 4.0

# west edge: RF lanes straight into the PHY lane pins
foreach name {rf_rx_p[1] rf_rx_n[1] rf_rx_p[0] rf_rx_n[0]} {
  set lane [string map {rf_ {}} $name]
  set pin_box [[$phy findITerm $lane] getBBox]
  set lane_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  place_pin -pin_name $name -layer M4 -location [list [expr {$pin_length / 2}] $lane_y] -pin_size [list $pin_length [lindex $pin_widths 0]]
}

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f %%" \
  $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]
write_db $flow_dir/floorplan.odb
