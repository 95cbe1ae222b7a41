# Bad input for the layout checks: a clock-path slew limit
create_clock -name clk -period 889 [get_ports clk]
set_max_transition 60 \
    -clock_path [get_clocks clk]
