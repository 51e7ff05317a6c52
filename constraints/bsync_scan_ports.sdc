# scan ports
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]
