# M8 and M9 resistance for the final report

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of a grid with straps there (PSM-0021). These are the extraction rules'
# sheet values per um of a strap; the capacitance is M7's and only the
# drop analysis reads these layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
