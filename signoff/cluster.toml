# Force cluster: spine, six SRAMs and the tile array
include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "designs/cluster.json"
patience = 4

[vars]
tile_views = "build/flow_tile/abstract"
results = "build/flow_cluster/results/asap7/eam_cluster/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
