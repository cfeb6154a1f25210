# The nets from a synchronizer's first stage to its second, through the gates
# of the synchronous clear where there are any, take no buffer. Repair would
# otherwise put hold buffers between the two flops. The flag is kept in the
# database.
proc keep_to_next_flop {net depth} {
  $net setDoNotTouch 1
  set kept 1
  foreach load [$net getITerms] {
    set gate [$load getInst]
    if {$depth == 0 || ![$load isInputSignal] || [[$gate getMaster] isSequential]} {
      continue
    }
    foreach output [$gate getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr kept [keep_to_next_flop [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $kept
}

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      incr kept [keep_to_next_flop [$pin getNet] 3]
    }
  }
}
puts "synchronizers: $kept nets kept free of buffers"
