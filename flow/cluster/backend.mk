# eam_cluster settings from the clock tree to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CLUSTER_SDC_FILE = $(CLUSTER_ROOT)/constraints/cluster.sdc
export TILE_GDS ?= $(CLUSTER_ROOT)/build/flow_tile/results/asap7/eam_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# scan_en reaches the clock gates ahead of the port budgets' reference
# registers, where the stock metrics' report_checks -from never ends.
export SKIP_REPORT_METRICS = 1

# clock tree
export LAYER_PARASITICS_FILE = $(CLUSTER_FLOW)/parasitics.tcl
export PRE_CTS_TCL = $(CLUSTER_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder's obstruction-aware mode merges blockages that stand close together and moves a
# buffer that lands inside them to the merged outline's edge. With the notch's corner kept out, the
# corner's blockage touches tile (2,0), and 40 clock buffers of the spine went up to 85 um from their
# registers (run cluster-17: the bend's clock pins at 202 ps of slew, the spine's tree 73 ps longer).
# Without it, the buffers land at their branch points and detailed placement moves those that fall
# on an SRAM to its edge.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_obstruction_aware
export SKIP_CTS_REPAIR_TIMING = 1
# The tiles' tree, the balance and the repair follow in a session of their own (tile_tree.tcl). Delay
# buffers go in at the root of the earlier side until the tiles' flops and the spine's registers are
# within half a buffer.
# The tiles' tree has a buffer every 100 um at most. At 60 um the buffers took 30 of each 40 ps.
export CLUSTER_CLOCK_SEGMENT = 100
export CLUSTER_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLUSTER_CLOCK_BALANCE = 12
export HOLD_SLACK_MARGIN = 10
# Repair after global route drives slew and capacitance 20% under their limits: run cluster-17's
# extracted layout had 385 pins over the slew limit at SS (worst 0.49 ns against 0.32) and one over its
# capacitance, where the global route's estimate had none.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing and final report
