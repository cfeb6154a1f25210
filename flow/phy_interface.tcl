set corner $::env(PHY_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# one corner a session, as sign-off times it
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty views/rflink_phy_[string tolower $corner].lib
read_db build/flow/final.odb
read_spef $::env(PHY_SPEF)
read_sdc constraints/func.sdc
read_sdc constraints/func_scan.sdc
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
