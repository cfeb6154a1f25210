read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PHY 40 um north of its place
set phy [$block findInst u_phy]
lassign [$phy getLocation] x y
$phy setPlacementStatus PLACED
$phy setLocation $x [expr {$y + 40 * $dbu}]

# wt_valid and wt_last swapped
proc pin_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set valid [pin_centre wt_valid]
set last [pin_centre wt_last]
place_pin -pin_name wt_valid -layer M6 -location $last -pin_size {0.24 0.032}
place_pin -pin_name wt_last -layer M4 -location $valid -pin_size {0.24 0.024}

# every third logic cell swapped to its SLVT twin
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t)_[LR]$} $name -> stem] && [incr index] % 3 == 0} {
    set twin [[ord::get_db] findMaster ${stem}_SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}

# core cut by a quarter from the north
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 4}]]

write_db $::env(SPOILED_ODB)
