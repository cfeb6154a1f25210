# The nets from a synchronizer's first stage to its second, through the gate
# of the synchronous clear where there is one, take no buffer. Repair would
# otherwise put hold buffers between the two flops. The flag is kept in the
# database.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *first_stage* [$inst getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lappend kept $net
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && ![[$gate getMaster] isSequential]} {
        foreach output [$gate getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend kept [$output getNet]
          }
        }
      }
    }
  }
}
foreach net $kept {
  $net setDoNotTouch 1
}
puts "synchronizers: [llength $kept] nets kept free of buffers"
