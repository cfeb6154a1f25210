set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

# flops whose D input a net reaches through a few gates
proc flops_fed_by {net depth} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# synchronizer and reset synchronizer stages stay plain flops. a first stage
# keeps its register name through synthesis, and its second stage is the flop
# that it feeds through the synchronous clear.
set plain {}
foreach inst [$block getInsts] {
  if {[string match *first_stage* [$inst getName]]} {
    lappend plain $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend plain {*}[flops_fed_by [$output getNet] 2]
      }
    }
  }
}

# every other flop becomes its scan twin, with its enable on scan_en. the twin
# has two more pins, so the flop is created anew under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_names [lsort -unique [lmap inst $plain {$inst getName}]]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    continue
  }
  if {$name in $plain_names} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced, [llength $plain_names] synchronizer stages kept plain"

# the new flops join the supply nets
global_connect

write_db $flow_dir/scan.odb
