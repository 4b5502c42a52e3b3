# Flow constraints, with the test inputs left free

set clk_period 1000
# port delays from the register on the strict side of each corner's mean
# (port_reference in ports.sdc)
set ::csum_flow_ports 1
source flow/sdc/clocks.sdc
source flow/sdc/ports.sdc
source flow/sdc/scan.sdc

# Fanout bound for the flow's repairs. On the third whole run (fb2ab7f) one
# repair buffer (an SLVT BUFx24) drove 95 loads, and after the ECO's route
# 24 of them read 0.341 ns of slew at FF against the 0.32 ns limit; the
# ECO's repair on global-route parasitics had not seen it. With this bound
# repair_design splits such nets at placement, where timing still steers
# where the new buffers go. The sign-off SDCs do not carry it.
set_max_fanout 64 [current_design]

# scan enable
set outside [port_reference clk input]
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# The scan enable only moves while the clock runs at the 10 ns shift rate, so
# the flow gives it ten core periods and does not build a 1 GHz tree for it.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -end -from [get_ports scan_en]

# scan_mode is a static strap between test and functional use and is not
# timed against any clock, so we bound it like the resets.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
