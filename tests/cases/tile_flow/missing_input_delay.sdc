# Bad input for the stage checks: inputs without a budget
create_clock -name clk -period 889 [get_ports clk]
set_output_delay -clock clk 480 [all_outputs]
