# eam_cluster flow targets

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow

CLUSTER_WORK := $(CLUSTER_ROOT)/build/flow_cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/eam_cluster/base
CLUSTER_STAMPS := $(CLUSTER_WORK)/stamps
CLUSTER_TILE_VIEWS ?= $(CLUSTER_ROOT)/build/flow_tile/abstract
CLUSTER_RTL ?= $(CLUSTER_ROOT)/rtl
CLUSTER_COLUMNS ?= 3

CLUSTER_VERILOG = $(filter-out $(CLUSTER_RTL)/eam_tile.v $(CLUSTER_RTL)/tile_%.v,$(wildcard $(CLUSTER_RTL)/*.v))
CLUSTER_VIEWS = $(CLUSTER_TILE_VIEWS)/eam_tile.lef $(CLUSTER_TILE_VIEWS)/eam_tile_slow.lib \
                $(CLUSTER_TILE_VIEWS)/eam_tile_fast.lib

# The platform assigns DONT_USE_CELLS outright, so it goes on make's command line. DFFHQx4 has no
# scan twin and RVT serves only as the ports' outside driver and, taken there by the threshold swaps
# alone (vt_swap.tcl), as a capture clock's delay. SLVT is open to synthesis, which put 10%
# of the cells there and met the clock before placement, where LVT alone was 46 ps short.
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# Four threads, fixed, so runs repeat exactly.
CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/cluster/config.mk \
               WORK_HOME=$(CLUSTER_WORK) NUM_CORES=4 \
               TILE_VIEWS=$(CLUSTER_TILE_VIEWS) CLUSTER_RTL=$(CLUSTER_RTL) \
               CLUSTER_COLUMNS=$(CLUSTER_COLUMNS)

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-congestion cluster-paths cluster-figures
.PHONY: cluster-cts cluster-grt cluster-route cluster-eco cluster-final cluster-picture
.PHONY: cluster-check-floorplan cluster-bad cluster-clean

cluster-synth: $(CLUSTER_RESULTS)/1_synth.odb
cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb
cluster-place: $(CLUSTER_RESULTS)/3_place.odb
cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb
cluster-grt: $(CLUSTER_RESULTS)/5_1_grt.odb
cluster-route: $(CLUSTER_RESULTS)/5_route.odb
cluster-eco: $(CLUSTER_RESULTS)/6_1_fill.odb
cluster-final: $(CLUSTER_RESULTS)/6_final.gds

# The back end runs on twelve threads, also fixed, since detailed routing is its longest stage and
# nothing else of size runs beside it.
CLUSTER_TILE_GDS ?= $(CLUSTER_ROOT)/build/flow_tile/results/asap7/eam_tile/base/6_final.gds
CLUSTER_BACKEND = $(subst flow/cluster/config.mk,flow/cluster/backend.mk,$(subst NUM_CORES=4,NUM_CORES=12,$(CLUSTER_ORFS))) \
                  'DONT_USE_CELLS=$(CLUSTER_DONT_USE)' TILE_GDS=$(CLUSTER_TILE_GDS)

# stage stamps
# Each stamp holds the hashes of its stage's inputs, the settings given on make's command line and
# the stamp before it.
CLUSTER_FORCE:

$(CLUSTER_STAMPS)/synth: CLUSTER_FORCE
	@mkdir -p $(CLUSTER_STAMPS)
	@printf 'DONT_USE_CELLS=%s\nCLUSTER_COLUMNS=%s\nCLUSTER_RTL=%s\n' '$(CLUSTER_DONT_USE)' \
	    '$(CLUSTER_COLUMNS)' '$(CLUSTER_RTL)' > $@.settings
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $(CLUSTER_VERILOG) $(CLUSTER_VIEWS) \
	    constraints/cluster.sdc flow/cluster/config.mk $@.settings

$(CLUSTER_STAMPS)/floorplan: $(CLUSTER_STAMPS)/synth CLUSTER_FORCE
	@echo 'DONT_USE_CELLS=$(CLUSTER_DONT_USE)' > $@.settings
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< $@.settings \
	    flow/cluster/floorplan.tcl flow/cluster/scan.tcl flow/common/scan.tcl \
	    flow/cluster/array_blockage.tcl flow/cluster/taps.tcl flow/cluster/bend.tcl flow/cluster/pdn.tcl \
	    flow/cluster/supply_pins.tcl flow/cluster/config.mk

$(CLUSTER_STAMPS)/place: $(CLUSTER_STAMPS)/floorplan CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< \
	    flow/cluster/release_bend.tcl flow/cluster/repair.tcl flow/common/supply_connect.tcl

$(CLUSTER_STAMPS)/cts: $(CLUSTER_STAMPS)/place CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< flow/cluster/backend.mk \
	    flow/cluster/pre_cts.tcl flow/cluster/stitch.tcl flow/cluster/clock_port.tcl \
	    flow/cluster/parasitics.tcl flow/cluster/tile_tree.tcl flow/cluster/clock_balance.tcl \
	    flow/cluster/clock_figures.tcl

$(CLUSTER_STAMPS)/grt: $(CLUSTER_STAMPS)/cts CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< flow/cluster/route_layers.tcl

# Detailed routing ends after CLUSTER_ROUTE_PASSES passes. Two routings of the same global route
# reached 3 violations after 33 passes and 2 after 47, then ran single passes of 1 to 1.5 h on those
# two without a gain up to pass 64.
CLUSTER_ROUTE_PASSES ?= 40
$(CLUSTER_STAMPS)/route: $(CLUSTER_STAMPS)/grt CLUSTER_FORCE
	@echo 'CLUSTER_ROUTE_PASSES=$(CLUSTER_ROUTE_PASSES)' > $@.settings
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< $@.settings

$(CLUSTER_STAMPS)/eco: $(CLUSTER_STAMPS)/route CLUSTER_FORCE
	@printf 'CLUSTER_ECO=%s\nCLUSTER_ROUTE_PASSES=%s\n' '$(CLUSTER_ECO)' '$(CLUSTER_ROUTE_PASSES)' > $@.settings
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< $@.settings flow/cluster/eco.tcl flow/cluster/absent_slots.tcl \
	    flow/cluster/clock_port.tcl flow/cluster/layer_rc.tcl

$(CLUSTER_STAMPS)/final: $(CLUSTER_STAMPS)/eco CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< $(CLUSTER_TILE_GDS) \
	    flow/cluster/layer_rc.tcl flow/cluster/final_report.tcl flow/cluster/final_figures.tcl

# stages
$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_STAMPS)/synth
	$(CLUSTER_ORFS) 'DONT_USE_CELLS=$(CLUSTER_DONT_USE)' \
	    do-yosys-canonicalize do-yosys do-1_synth

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_STAMPS)/floorplan $(CLUSTER_RESULTS)/1_synth.odb
	$(CLUSTER_ORFS) 'DONT_USE_CELLS=$(CLUSTER_DONT_USE)' do-floorplan

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_STAMPS)/place $(CLUSTER_RESULTS)/2_floorplan.odb
	$(CLUSTER_ORFS) 'DONT_USE_CELLS=$(CLUSTER_DONT_USE)' do-place

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_STAMPS)/cts $(CLUSTER_RESULTS)/3_place.odb
	$(CLUSTER_BACKEND) do-4_1_cts
	$(CLUSTER_BACKEND) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/tile_tree.tcl RUN_LOG_NAME_STEM=4_2_tile_tree

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_STAMPS)/grt $(CLUSTER_RESULTS)/4_cts.odb
	$(CLUSTER_BACKEND) PRE_GLOBAL_ROUTE_TCL=$(CLUSTER_ROOT)/flow/cluster/route_layers.tcl do-5_1_grt

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_STAMPS)/route $(CLUSTER_RESULTS)/5_1_grt.odb
	$(CLUSTER_BACKEND) DETAILED_ROUTE_END_ITERATION=$(CLUSTER_ROUTE_PASSES) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The post-route ECO (eco.tcl) writes 6_1_fill.odb and its SDC in place of the stock fill step.
# CLUSTER_ECO=0 takes the stock fill step instead, for the routed layout as it stands.
CLUSTER_ECO ?= 1
$(CLUSTER_RESULTS)/6_1_fill.odb: $(CLUSTER_STAMPS)/eco $(CLUSTER_RESULTS)/5_route.odb
ifeq ($(CLUSTER_ECO),0)
	$(CLUSTER_BACKEND) do-6_1_fill do-6_1_fill.sdc
else
	$(CLUSTER_BACKEND) DETAILED_ROUTE_END_ITERATION=$(CLUSTER_ROUTE_PASSES) \
	    run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
endif

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_STAMPS)/final $(CLUSTER_RESULTS)/6_1_fill.odb
	$(CLUSTER_BACKEND) do-6_final.sdc
	$(CLUSTER_BACKEND) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/final_report.tcl RUN_LOG_NAME_STEM=6_report
	$(CLUSTER_BACKEND) do-gds

# RTL ECO
# The frozen RTL stays in rtl/, so that the targets above rebuild the frozen design's database. Each
# change after the freeze is a patch in eco/, applied to a copy (build/eco/rtl). The ECO copies the
# frozen flow's work folder after detailed routing and runs the post-route ECO on it with
# CLUSTER_RTL_ECO=1, which makes the patches' change in the layout (flow/cluster/absent_slots.tcl)
# beside the clock balance and the repairs, and then the final stages. The copy's synthesis is
# what sign-off's equivalence reads; signoff/cluster_eco.toml signs the ECO off.
CLUSTER_ECO_ROOT := $(CLUSTER_ROOT)/build/eco
CLUSTER_ECO_RTL := $(CLUSTER_ECO_ROOT)/rtl
CLUSTER_ECO_PATCHES = $(sort $(wildcard $(CLUSTER_ROOT)/eco/*.patch))
CLUSTER_ECO_WORK := $(CLUSTER_ROOT)/build/flow_cluster_eco
CLUSTER_ECO_RESULTS := $(CLUSTER_ECO_WORK)/results/asap7/eam_cluster/base
CLUSTER_ECO_STAMPS := $(CLUSTER_ECO_ROOT)/stamps
CLUSTER_ECO_BACKEND = $(subst WORK_HOME=$(CLUSTER_WORK) ,WORK_HOME=$(CLUSTER_ECO_WORK) ,$(CLUSTER_BACKEND)) \
                      CLUSTER_RTL_ECO=1

.PHONY: cluster-eco-rtl cluster-eco-synth cluster-eco-final

cluster-eco-rtl: $(CLUSTER_ECO_ROOT)/rtl.done
cluster-eco-final: $(CLUSTER_ECO_RESULTS)/6_final.gds cluster-eco-synth

$(CLUSTER_ECO_STAMPS)/rtl: CLUSTER_FORCE
	@mkdir -p $(CLUSTER_ECO_STAMPS)
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $(sort $(wildcard $(CLUSTER_ROOT)/rtl/*.v)) \
	    $(CLUSTER_ECO_PATCHES)

$(CLUSTER_ECO_ROOT)/rtl.done: $(CLUSTER_ECO_STAMPS)/rtl
	rm -rf $(CLUSTER_ECO_RTL)
	cp -r $(CLUSTER_ROOT)/rtl $(CLUSTER_ECO_RTL)
	for patch in $(CLUSTER_ECO_PATCHES); do patch -s -d $(CLUSTER_ECO_ROOT) -p1 < $$patch || exit 1; done
	touch $@

# synthesis of the patched copy, in a work folder of its own
cluster-eco-synth: $(CLUSTER_ECO_ROOT)/rtl.done
	$(MAKE) --no-print-directory -C $(CLUSTER_ROOT) cluster-synth CLUSTER_WORK=$(CLUSTER_ECO_ROOT)/synth \
	    CLUSTER_RTL=$(CLUSTER_ECO_RTL)

$(CLUSTER_ECO_STAMPS)/eco: $(CLUSTER_STAMPS)/route $(CLUSTER_ECO_STAMPS)/rtl CLUSTER_FORCE
	@echo 'CLUSTER_ROUTE_PASSES=$(CLUSTER_ROUTE_PASSES)' > $@.settings
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $(CLUSTER_STAMPS)/route $(CLUSTER_ECO_STAMPS)/rtl $@.settings \
	    flow/cluster/eco.tcl flow/cluster/absent_slots.tcl flow/cluster/port_gates.tcl flow/cluster/clock_port.tcl flow/cluster/layer_rc.tcl

# The ECO's second round (eco_round2.tcl) on the first round's routed layout.
$(CLUSTER_ECO_STAMPS)/eco2: $(CLUSTER_ECO_STAMPS)/eco CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< \
	    flow/cluster/eco_round2.tcl flow/cluster/clock_port.tcl flow/cluster/layer_rc.tcl flow/cluster/route_layers.tcl

# The post-route threshold swaps (vt_swap.tcl) on the second round's routed layout.
$(CLUSTER_ECO_STAMPS)/swap: $(CLUSTER_ECO_STAMPS)/eco2 CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< \
	    flow/cluster/vt_swap.tcl flow/cluster/vt_apply.tcl flow/cluster/clock_port.tcl flow/cluster/layer_rc.tcl

$(CLUSTER_ECO_STAMPS)/final: $(CLUSTER_ECO_STAMPS)/swap CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< $(CLUSTER_TILE_GDS) flow/cluster/cluster.mk \
	    flow/cluster/layer_rc.tcl flow/cluster/final_report.tcl flow/cluster/final_figures.tcl

# The ECO's first round writes 6_1_fill.odb, which is kept as 5_4_eco.odb; the second round reads it
# and writes 5_5_eco2.odb; the threshold swaps read that and write 6_1_fill.odb for the final stages.
$(CLUSTER_ECO_RESULTS)/5_4_eco.odb: $(CLUSTER_ECO_STAMPS)/eco $(CLUSTER_RESULTS)/5_route.odb
	rm -rf $(addprefix $(CLUSTER_ECO_WORK)/,results logs reports objects)
	mkdir -p $(CLUSTER_ECO_WORK)
	cp -a $(addprefix $(CLUSTER_WORK)/,results logs reports objects) $(CLUSTER_ECO_WORK)/
	rm -f $(CLUSTER_ECO_RESULTS)/6_*
	$(CLUSTER_ECO_BACKEND) DETAILED_ROUTE_END_ITERATION=$(CLUSTER_ROUTE_PASSES) \
	    run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	mv $(CLUSTER_ECO_RESULTS)/6_1_fill.sdc $(CLUSTER_ECO_RESULTS)/5_4_eco.sdc
	mv $(CLUSTER_ECO_RESULTS)/6_1_fill.odb $(CLUSTER_ECO_RESULTS)/5_4_eco.odb

$(CLUSTER_ECO_RESULTS)/5_5_eco2.odb: $(CLUSTER_ECO_STAMPS)/eco2 $(CLUSTER_ECO_RESULTS)/5_4_eco.odb
	rm -f $(CLUSTER_ECO_RESULTS)/6_* $(CLUSTER_ECO_RESULTS)/5_5_eco2*
	$(CLUSTER_ECO_BACKEND) DETAILED_ROUTE_END_ITERATION=$(CLUSTER_ROUTE_PASSES) CLUSTER_ECO2_INPUT=5_4_eco \
	    CLUSTER_ECO2_OUTPUT=5_5_eco2_new run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/eco_round2.tcl \
	    RUN_LOG_NAME_STEM=5_5_eco2
	mv $(CLUSTER_ECO_RESULTS)/5_5_eco2_new.sdc $(CLUSTER_ECO_RESULTS)/5_5_eco2.sdc
	mv $(CLUSTER_ECO_RESULTS)/5_5_eco2_new.odb $(CLUSTER_ECO_RESULTS)/5_5_eco2.odb

$(CLUSTER_ECO_RESULTS)/6_1_fill.odb: $(CLUSTER_ECO_STAMPS)/swap $(CLUSTER_ECO_RESULTS)/5_5_eco2.odb
	rm -f $(CLUSTER_ECO_RESULTS)/6_*
	rm -f $(CLUSTER_ECO_WORK)/objects/asap7/eam_cluster/base/vt_swaps.txt
	$(CLUSTER_ECO_BACKEND) CLUSTER_SWAP_INPUT=5_5_eco2 CLUSTER_SWAP_OUTPUT=6_1_fill \
	    run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt_swap
	$(CLUSTER_ECO_BACKEND) CLUSTER_SWAP_INPUT=5_5_eco2 CLUSTER_SWAP_OUTPUT=6_1_fill \
	    run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/vt_apply.tcl RUN_LOG_NAME_STEM=5_7_vt_apply

# The threshold swaps may take capture clock buffers to RVT. The merge reads the kit's RVT LEF and GDS
# as the platform adds those of each flavour that ASAP7_USE_VT names: without the LEF, KLayout placed
# a flipped RVT buffer one row off (run cluster-33's LVS).
$(CLUSTER_ECO_RESULTS)/6_final.gds: $(CLUSTER_ECO_STAMPS)/final $(CLUSTER_ECO_RESULTS)/6_1_fill.odb
	$(CLUSTER_ECO_BACKEND) do-6_final.sdc
	$(CLUSTER_ECO_BACKEND) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/final_report.tcl RUN_LOG_NAME_STEM=6_report
	$(CLUSTER_ECO_BACKEND) 'ASAP7_USE_VT=LVT SLVT RVT' do-gds

# Hand-off views of the signed-off cluster (make cluster-handoff): GDS, netlist and SPEF of the ECO's
# final layout, with the tile's netlist and SPEF that its instances name; Liberty timing models at the
# slow and the fast corner, the abstract LEF and the SDC of each mode from handoff.tcl, one view to a
# session. The tile's own views are build/flow_tile/abstract.
CLUSTER_HANDOFF := $(CLUSTER_ROOT)/build/handoff/eam_cluster
CLUSTER_TILE_RESULTS := $(CLUSTER_ROOT)/build/flow_tile/results/asap7/eam_tile/base
.PHONY: cluster-handoff
cluster-handoff: $(CLUSTER_HANDOFF)/eam_cluster.lef

$(CLUSTER_ECO_STAMPS)/handoff: $(CLUSTER_ECO_STAMPS)/final CLUSTER_FORCE
	@cd $(CLUSTER_ROOT) && flow/common/stamp.sh $@ $< flow/cluster/handoff.tcl constraints/cluster.sdc

$(CLUSTER_HANDOFF)/eam_cluster.lef: $(CLUSTER_ECO_STAMPS)/handoff $(CLUSTER_ECO_RESULTS)/6_final.gds
	rm -rf $(CLUSTER_HANDOFF)
	mkdir -p $(CLUSTER_HANDOFF)
	cp $(CLUSTER_ECO_RESULTS)/6_final.gds $(CLUSTER_HANDOFF)/eam_cluster.gds
	cp $(CLUSTER_ECO_RESULTS)/6_final.v $(CLUSTER_HANDOFF)/eam_cluster.v
	cp $(CLUSTER_ECO_RESULTS)/6_final.spef $(CLUSTER_HANDOFF)/eam_cluster.spef
	cp $(CLUSTER_TILE_RESULTS)/6_final.v $(CLUSTER_HANDOFF)/eam_tile.v
	cp $(CLUSTER_TILE_RESULTS)/6_final.spef $(CLUSTER_HANDOFF)/eam_tile.spef
	for mode in func shift; do \
	    HANDOFF_VIEW=sdc HANDOFF_MODE=$$mode HANDOFF_DIR=$(CLUSTER_HANDOFF) \
	    $(CLUSTER_ECO_BACKEND) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/handoff.tcl \
	        RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	for corner in fast slow; do \
	    HANDOFF_VIEW=model HANDOFF_CORNER=$$corner HANDOFF_DIR=$(CLUSTER_HANDOFF) \
	    $(CLUSTER_ECO_BACKEND) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/handoff.tcl \
	        RUN_LOG_NAME_STEM=handoff_model_$$corner || exit 1; \
	done

# layout picture for the documents
cluster-picture: $(CLUSTER_RESULTS)/6_final.gds
	$(PYTHON_EXE) $(CLUSTER_ROOT)/scripts/layout_picture.py --top-layer M7 $< $(CLUSTER_ROOT)/doc/cluster_layout.png

# reports on the placed cluster
cluster-paths: cluster-place
	PATHS_DB=$(CLUSTER_RESULTS)/3_place.odb PATHS_PLACED=1 PATHS_COUNT=30 \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/common/worst_paths.tcl \
	    RUN_LOG_NAME_STEM=worst_paths

cluster-figures: cluster-place
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/figures.tcl RUN_LOG_NAME_STEM=figures

cluster-congestion: cluster-place
	$(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/cluster/congestion.tcl \
	    RUN_LOG_NAME_STEM=congestion

# floorplan targets
cluster-check-floorplan: cluster-place
	CHECK_DB=$(CLUSTER_RESULTS)/3_place.odb \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/scripts/check_floorplan_cluster.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan

# bad inputs, each expected to fail its own item (ITEM:FILE under tests/cases/cluster_flow)
CLUSTER_CASES := $(CLUSTER_ROOT)/tests/cases/cluster_flow
CLUSTER_BAD := notch:notch_cell.tcl notch:notch_wire.tcl channels:wide_channel.tcl \
    tile_orient:tile_flipped.tcl sram_orient:sram_west.tcl pin_sides:pin_side.tcl \
    taps:tap_gap.tcl settings:top_layer.tcl tile_col:tile_col.tcl bend:bend_far.tcl

cluster-bad: cluster-place
	@failed=0; \
	for case in $(CLUSTER_BAD); do \
	    CHECK_EDIT=$(CLUSTER_CASES)/$${case#*:} CHECK_DB=$(CLUSTER_RESULTS)/3_place.odb \
	    $(CLUSTER_ROOT)/flow/common/expect_failure.sh $${case%%:*} $(CLUSTER_WORK)/bad/$${case#*:}.log \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/scripts/check_floorplan_cluster.tcl \
	    RUN_LOG_NAME_STEM=bad || failed=1; \
	done; \
	exit $$failed

cluster-clean:
	rm -rf $(CLUSTER_WORK)/results $(CLUSTER_WORK)/logs $(CLUSTER_WORK)/reports \
	    $(CLUSTER_WORK)/objects $(CLUSTER_STAMPS) $(CLUSTER_WORK)/bad
