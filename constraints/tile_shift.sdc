# eam_tile shift mode, read after tile.sdc by sign-off's shift mode

# scan enable
# In shift mode scan_en is timed like the hop inputs, with their 30 ps of
# neighbour clock skew at the fast corner. The flow reads tile.sdc alone,
# in func mode, where scan_en is held low, and repairs its hold at 0 ps.
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports scan_en]
