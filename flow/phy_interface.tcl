set corner $::env(PHY_CORNER)

# one corner a session, as sign-off times it
source flow/handoff_libraries.tcl
source flow/final_paths.tcl
read_db $final_dir/final.odb
read_spef $::env(PHY_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
read_sdc constraints/func_reset_outputs.sdc
set_propagated_clock [all_clocks]

# 5% on-chip variation, 10% on views that are typical only or made by hand
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach view {fakeram_256x128 fakeram_256x64 rflink_phy} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$view]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$view]
}

set capture [get_pins -of_objects [get_cells u_phy_rx.capture_*] -filter "direction == input"]
set groups [list \
  data [get_pins {u_phy/data[*]}] \
  tag [get_pins {u_phy/tag[*]}] \
  valid [get_pins u_phy/valid]]

foreach {name pins} $groups {
  foreach delay {max min} {
    set paths [find_timing_paths -from $pins -to $capture -path_delay $delay -group_path_count 1]
    foreach path $paths {
      puts [format "path %s %s %s %.4f %s %s" $name $delay $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {[llength $paths] == 0} {
      puts "path $name $delay $corner none"
    }
  }
}

# word FIFO into the core, bounded by set_max_delay
foreach delay {max min} {
  set paths [find_timing_paths -from [get_clocks phy_clk] -to [get_clocks core_clk] -path_delay $delay -group_path_count 1]
  foreach path $paths {
    puts [format "path crossing %s %s %.4f %s %s" $delay $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $paths] == 0} {
    puts "path crossing $delay $corner none"
  }
}
