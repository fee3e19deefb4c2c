# Margin case block constraints (ps, fF)

create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports d]
set_output_delay -clock clk 0 [get_ports q]
set_load 10 [get_ports q]

source flow/common/longlife.tcl
