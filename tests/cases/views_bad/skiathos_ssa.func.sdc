# Test input for the views check: constraints that still need the project's Tcl
create_clock -name clk -period 888.889 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay {*}[at_mean_arrival clk] -max 355 [get_ports {s_axis_shot_tdata[0]}]
source /opt/signoff/sdc.tcl
