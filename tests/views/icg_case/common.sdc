# Clock and data ports of the clock gate case
set_units -time ps -capacitance fF
create_clock -name clk -period 1204.7 [get_ports clk]
set_input_delay 300 -clock clk [get_ports {d enable}]
set_output_delay 300 -clock clk [get_ports q]
