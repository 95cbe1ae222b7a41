# Bad input for the floorplan checks: routing allowed up to M7
set ::env(MAX_ROUTING_LAYER) M7
