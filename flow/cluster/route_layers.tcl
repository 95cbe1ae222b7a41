# Global-route capacity

# The platform derates M2 to M7 by 25%. The cluster's first global route kept
# 45 to 110 overflows in its iterations, one or two tracks each, where row 2's
# buses cross table 3 on the upper layers and where row 3's buses turn
# beside the notch, so the derating is 15% here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
