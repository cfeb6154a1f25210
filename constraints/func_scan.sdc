# The scan ports carry no data in func, where scan_en is held low. Sign-off
# reads this file after func.sdc and gives them a budget of 100 ps against
# the core clock, as its configuration asks, so that no port is left without
# one. The flow leaves them free, so that shift paths get their hold repair.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
