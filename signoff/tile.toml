# Atom tile, hardened once and placed in every tile position
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/flow_tile/results/asap7/eam_tile/base/1_2_yosys.v"
odb = "build/flow_tile/results/asap7/eam_tile/base/6_final.odb"
gds = "build/flow_tile/results/asap7/eam_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.sdc", "constraints/tile_shift.sdc"]

# Scan flops and chains come from the flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Hops between neighbouring tiles: each side keeps 409 ps inside the tile,
# and the hop inputs allow 30 ps of neighbour clock skew at the fast corner
[[timing.port]]
name = "*"
input_ns = [-0.03, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The column strap is tied at the cluster and never changes while clk runs
[[crossing]]
scheme = "static"
from = ["tile_col"]
reason = "tile_col is a strap tied to constants in eam_cluster; it is bounded by set_max_delay in the SDC only so that no input is left unconstrained"
