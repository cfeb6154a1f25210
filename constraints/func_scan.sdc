# The scan ports carry no data in func, where scan_en is held low. Sign-off
# reads this file after func.sdc and gives them the core clock's whole cycle,
# so that no port is left without a budget. The flow leaves them free.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
