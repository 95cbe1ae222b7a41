# Force cluster: macros, scan, crossings and port budgets, shared by the
# cluster's configuration (cluster.toml) and run cluster-34's (cluster_eco.toml)

[[macro]]
name = "fakeram_256x128"
model = "sim/fakeram_256x128.v"

[[macro]]
name = "eam_tile"
lef = "$tile_views/eam_tile.lef"
gds = "$tile_results/6_final.gds"
lib = { slow = "$tile_views/eam_tile_slow.lib", typical = "$tile_views/eam_tile_typical.lib", fast = "$tile_views/eam_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.transfer_acknowledge", "u_ring_node.transfer_request", "u_crossing.clamp_request", "u_crossing.sat_request", "u_ring_node.clamp_acknowledge", "u_ring_node.sat_acknowledge"]
reason = "toggle handshakes, each bit into a sync_2ff of the other domain: the transfer register's, and one for each of the CLAMP and SAT events, which wait on the compute side until the request that carries them is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.transfer_index", "u_ring_node.transfer_mask", "u_ring_node.transfer_data", "u_ring_node.transfer_config"]
reason = "the ring node holds the transfer register from its request toggle until the acknowledge returns, and the compute side takes it only in the cycle after u_crossing.u_request_sync shows the toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "into the registers both resets are taken as asynchronous: released through reset_sync in their own domain and sync_2ff in the other"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_row[*].g_col[*].u_tile.scan_in"]
modes = ["func"]
reason = "func mode holds scan_en at 0, so scan_in[0..37] reach only scan inputs that the mode never selects, inside the tiles as in the spine (make check-scan-ports), and the SDC cuts their paths in that mode"

# Scan ports in shift, scan_en included: the tester's 4.5 ns of the 10 ns
# cycle against each clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports in func (scan_in[0..37] cut, since scan_en is held low), clock
# and reset ports, and the other ports in shift. Of the inputs only rst_n is
# timed here, whose assertion comes within 200 ps of a clk edge (interface,
# section Cluster ports); no output is easier than the fabric's budget.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
