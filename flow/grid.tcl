set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
read_db $flow_dir/floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the via arrays between M6 and M7, and between M8 and M9, tighter
# than the deck allows, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PHY: M7 straps onto its M6 supply pins
define_pdn_grid -name phy -macro -cells rflink_phy -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid phy -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid phy -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid phy -layers {M7 M8}

pdngen

# signal wires must not cross the PHY. its LEF blocks M1 to M5, and M6 and M7
# are blocked here for signals only. the blockage goes in after pdngen, which
# keeps its own straps out of any routing blockage.
set phy_box [[[ord::get_db_block] findInst u_phy] getBBox]
foreach layer {M6 M7} {
  set blockage [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [$phy_box xMin] [$phy_box yMin] [$phy_box xMax] [$phy_box yMax]]
  $blockage setExceptPGNetsObstruction
}

write_db $flow_dir/grid.odb
