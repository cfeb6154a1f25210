set_units -time ps -capacitance fF

# core clock
create_clock -name core_clk -period 1240 [get_ports core_clk]

# the PHY drives its word clock out of the macro, so the clock is created on
# that pin and the capture registers are timed from it
create_clock -name phy_clk -period 8138 [get_pins u_phy/word_clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan is off in the functional mode, so the test clock multiplexers pass the
# functional clocks and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# weight input from the estimator
set core_outside [at_mean_arrival core_clk]
set weight_inputs [get_ports {wt_data[*] wt_valid wt_last}]
set_input_delay {*}$core_outside -max 560 $weight_inputs
set_input_delay {*}$core_outside -min 0 $weight_inputs
set_output_delay {*}$core_outside -max 560 [get_ports wt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wt_ready]

# reference-signal output to the estimator
set reference_outputs [get_ports {rs_data[*] rs_valid rs_last}]
set_output_delay {*}$core_outside -max 620 $reference_outputs
set_output_delay {*}$core_outside -min 0 $reference_outputs
set_input_delay {*}$core_outside -max 620 [get_ports rs_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rs_ready]

# equalized output to the demapper
set equalized_outputs [get_ports {eq_data[*] eq_valid eq_last}]
set_output_delay {*}$core_outside -max 500 $equalized_outputs
set_output_delay {*}$core_outside -min 0 $equalized_outputs
set_input_delay {*}$core_outside -max 500 [get_ports eq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports eq_ready]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# resets
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# both resets assert asynchronously at their reset synchronizers and are
# released there on the domain clock, so only their delay is bounded
set_max_delay 4000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# core and PHY crossings
# the word FIFO pointers are Gray coded and the link reset request is retimed
# on phy_clk, so each crossing is bounded to one core period and has no hold
# relation between the unrelated clocks
set_max_delay 1240 -ignore_clock_latency -from [get_clocks phy_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]
set_max_delay 1240 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks phy_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]

# core and ring crossings
# the ring node and the register file meet through a four-phase handshake whose
# request and acknowledge are synchronized, and the data are stable while the
# request is seen, so the paths are bounded to one core period without hold
set_max_delay 1240 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1240 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
