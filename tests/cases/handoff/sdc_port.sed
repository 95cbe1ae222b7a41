# The function mode's SDC at SS naming a port that the cluster lacks
s/\[get_ports {fab_in_valid}\]/[get_ports {fab_in_valid_q}]/g
