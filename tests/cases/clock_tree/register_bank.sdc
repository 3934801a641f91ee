# Clock of the register ring case (ps)
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 50 -clock clk [get_ports data_in]
set_output_delay 50 -clock clk [get_ports data_out]
