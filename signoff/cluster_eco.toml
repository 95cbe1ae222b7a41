# Force cluster after the RTL ECO: the frozen design's routed layout with the
# patches of eco/ made by the post-route ECO (make cluster-eco-final)
include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "designs/cluster_eco.json"
patience = 4

[vars]
tile_views = "build/flow_tile/abstract"
results = "build/flow_cluster_eco/results/asap7/eam_cluster/base"
# the synthesis of the patched RTL (make cluster-eco-synth)
synth_netlist = "build/eco/synth/results/asap7/eam_cluster/base/1_2_yosys.v"
# the frozen design's routed layout, from which the ECO starts
start = "build/flow_cluster/results/asap7/eam_cluster/base/5_route.odb"

[files]
synth = "$synth_netlist"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO removes the registers of the output block's absent slots, puts the fabric port registers behind clock gates, balances the clock tree, repairs timing and routes every net again, so only the block's ports, pins and outline stay as they were"
