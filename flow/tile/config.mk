# eam_tile design configuration for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = eam_tile
export DESIGN_NICKNAME = eam_tile
export PLATFORM = asap7

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/eam_tile.v \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.v)) \
                        $(PROJECT_ROOT)/rtl/horner_step.v \
                        $(PROJECT_ROOT)/rtl/clock_gate.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tile.sdc

# libraries and corners
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is kept
# out of synthesis by tile.mk and reaches the netlist only through repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# synthesis
# The stock adder map (FAx1, HAxp5) and yosys's quick ABC pass give slow
# arithmetic on ASAP7, so both are left out. ABC's "area" script maps with
# map -B 0.9, which is delay-driven. With the speed script the worst
# product path was 500 ps short at SS before placement, with it 41 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 889

# floorplan
export TILE_HEIGHT = 84.24
export TILE_UTILIZATION = 0.58
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tile/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/tile/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/tile/scan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/tile/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/tile/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply_connect.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/tile/repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply_connect.tcl
