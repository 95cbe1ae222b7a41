# Bad input for the stage checks: outputs without a budget are unconstrained
create_clock -name clk -period 889 [get_ports clk]
set_input_delay -clock clk 480 [delete_from_list [all_inputs] [get_ports clk]]
