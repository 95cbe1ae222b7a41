# The shift mode's SDC at FF with its first reference pin misspelled
0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {x_/
