# Scan ports, timed against clk at 30% of its period

set outside [port_reference clk input]
set inside [port_reference clk output]
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$inside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$inside -min 0 [get_ports {scan_out[*]}]
