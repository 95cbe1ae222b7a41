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
sdc = ["constraints/tile.sdc"]

# Scan flops and chains come from the flow, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
