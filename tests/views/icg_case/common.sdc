# Clock and data ports of the clock gate case, clk at the period that the Makefile reads from design.json
set_units -time ps -capacitance fF
create_clock -name clk -period $::env(ICG_CLK_PERIOD_PS) [get_ports clk]
set_input_delay 300 -clock clk [get_ports {d enable}]
set_output_delay 300 -clock clk [get_ports q]
