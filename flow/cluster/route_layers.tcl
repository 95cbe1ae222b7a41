# Global-route capacity

# The platform derates M2 to M7 by 25%. The cluster's first global route kept
# 45 to 110 overflows in its iterations, one or two tracks each, where row 2's
# buses cross table 3 on the upper layers and where row 3's buses turn beside
# the notch, so the derating is 12% here. At 15% one run ended with three
# overflows in a single cell of the gap above the notch. At 12%, with the notch's corner left out of
# the core, the first route ended without overflow but the one after hold repair stopped on one
# overflow of one track in the spine's east logic channel (GRT-0232), so the derating is 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
