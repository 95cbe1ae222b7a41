# eam_tile settings from the clock tree to GDS

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export TILE_SDC_FILE = $(PROJECT_ROOT)/constraints/tile.sdc

# scan_en is left free from here on, and through the clock gates it
# reaches the clock ahead of the port budgets' reference register. The
# stock metrics' report_checks -from then never ends, so they are skipped
# and each stage prints its own figures.
export SKIP_REPORT_METRICS = 1

# clock tree
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/tile/parasitics.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/tile/stitch.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/tile/clock_repair.tcl
# Hold on the hop inputs lost 9 to 11 ps between global route and sign-off
# in runs 06 and 07, and reads 4 to 6 ps worse in flat timing of the
# cluster, so repair works to 20 ps.
export HOLD_SLACK_MARGIN = 20

# routing
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/tile/figures.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/tile/final_figures.tcl
