set_units -time ps -capacitance fF

# scan clock
create_clock -name scan_clk -period 10000 [get_ports core_clk]

# the PHY drives its word clock out of the macro, so the clock is created on
# that pin, where the macro is timed as a register
create_clock -name phy_clk -period 8138 [get_pins u_phy/word_clk]

# the PHY is off during shift, so its word clock is held low and no word
# leaves it
set_case_analysis 0 [get_pins u_phy/word_clk]

# uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift holds scan_mode and scan_en high, so the test clock multiplexers put
# every flop on the core_clk port, the clock gates stay open and the PHY is off
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM views are typical only, and the PHY has one delay at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */rflink_phy}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */rflink_phy}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# functional ports, driven and strobed by the tester during shift
set held_inputs [get_ports {wt_data[*] wt_valid wt_last rs_ready eq_ready ring_in_data[*] ring_in_frame}]
set held_outputs [get_ports {wt_ready rs_data[*] rs_valid rs_last eq_data[*] eq_valid eq_last ring_out_data[*] ring_out_frame}]
set_input_delay {*}$scan_outside -max 4000 $held_inputs
set_input_delay {*}$scan_outside -min 0 $held_inputs
set_output_delay {*}$scan_outside -max 4000 $held_outputs
set_output_delay {*}$scan_outside -min 0 $held_outputs

# resets
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# both resets assert asynchronously at their reset synchronizers and are
# released there on the scan clock, so only their delay is bounded
set_max_delay 4000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
