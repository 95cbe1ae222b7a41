# Signal routing allowed up to M8
set ::env(MAX_ROUTING_LAYER) M8
