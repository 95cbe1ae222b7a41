# Mode timing: clocked registers and constrained endpoints in func and shift, and the cluster's
# rst_n paths to its fabric ports

MODE_TIMING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODE_TIMING_SCRIPT := $(MODE_TIMING_ROOT)/scripts/check_mode_timing.tcl
MODE_TIMING_WORK := $(MODE_TIMING_ROOT)/build/mode_timing
MODE_TIMING_CASES := $(MODE_TIMING_ROOT)/tests/cases/mode_timing

# the placed tile, which has its scan flops and clock gates, and the synthesized cluster
MODE_TIMING_TILE_DB ?= $(TILE_RESULTS)/3_place.odb
MODE_TIMING_CLUSTER_DB ?= $(CLUSTER_RESULTS)/1_synth.odb

# Each level is read with its flow's libraries and, for the cluster, the tile's views, in a folder
# of its own and on two threads.
MODE_TIMING_TILE_ORFS = $(subst NUM_CORES=8,NUM_CORES=2,$(subst WORK_HOME=$(TILE_WORK),WORK_HOME=$(MODE_TIMING_WORK)/tile,$(TILE_ORFS)))
MODE_TIMING_CLUSTER_ORFS = $(subst NUM_CORES=4,NUM_CORES=2,$(subst WORK_HOME=$(CLUSTER_WORK),WORK_HOME=$(MODE_TIMING_WORK)/cluster,$(CLUSTER_ORFS)))

# $(call mode_timing_run,LEVEL,SDC,MODE,LOG[,SETTINGS]) checks TILE or CLUSTER in one mode.
# In func mode the cluster's SDC cuts scan_in[0..37], which make check-scan-ports proves reach only
# SI pins, so the endpoints that only they reach are shown and not counted.
MODE_TIMING_TILE_CUT :=
MODE_TIMING_CLUSTER_CUT := scan_in*
# CI reads the cluster with the placed tile's views, where the row chains are not yet stitched and
# the tiles drive scan_out low, so it names the cluster's row chain outputs in MODE_TIMING_CLUSTER_SKIP,
# a regular expression.
MODE_TIMING_TILE_SKIP :=
MODE_TIMING_CLUSTER_SKIP ?=
mode_timing_run = env SIGNOFF_MODE=$(3) CHECK_DB=$(MODE_TIMING_$(1)_DB) CHECK_SDC=$(2) $(5) \
    CHECK_CUT_PORTS="$$(test $(3) = func && echo '$(MODE_TIMING_$(1)_CUT)')" CHECK_SKIP_ENDPOINTS='$(MODE_TIMING_$(1)_SKIP)' \
    timeout 1800 $(MODE_TIMING_$(1)_ORFS) run RUN_SCRIPT=$(MODE_TIMING_SCRIPT) RUN_LOG_NAME_STEM=$(4)

.PHONY: check-mode-timing check-mode-timing-bad

check-mode-timing:
	@failed=0; \
	for mode in func shift; do \
	    $(call mode_timing_run,TILE,$(MODE_TIMING_ROOT)/constraints/tile.sdc,$$mode,tile_$$mode) || failed=1; \
	    $(call mode_timing_run,CLUSTER,$(MODE_TIMING_ROOT)/constraints/cluster.sdc,$$mode,cluster_$$mode) || failed=1; \
	done; \
	exit $$failed

# the committed constraints, LEVEL:MODE:FILE, which must pass before the bad inputs count
MODE_TIMING_GOOD := TILE:func:tile.sdc TILE:shift:tile.sdc CLUSTER:func:cluster.sdc

# Bad inputs, LEVEL:MODE:ITEM:FILE, each expected to fail ITEM. A Tcl file edits the database and
# is read with the level's committed SDC. shift_held.sdc holds scan_en at 1 in shift, and
# reset_bound.sdc bounds the resets to every endpoint and takes them out of hold.
MODE_TIMING_BAD := TILE:shift:unclocked:shift_held.sdc TILE:func:unconstrained:no_output_delay.sdc \
    TILE:func:sdc_read:unmatched.sdc CLUSTER:func:reset_ports:reset_bound.sdc \
    CLUSTER:func:ring_reset:ring_output.tcl CLUSTER:func:unconstrained:no_fabric_output_delay.sdc

mode_timing_field = $(word $(2),$(subst :, ,$(1)))
mode_timing_file = $(MODE_TIMING_CASES)/$(lastword $(subst :, ,$(1)))
mode_timing_log = $(MODE_TIMING_WORK)/bad/$(subst :,_,$(basename $(1))).log
mode_timing_good_sdc = $(MODE_TIMING_ROOT)/constraints/$(if $(filter TILE,$(1)),tile,cluster).sdc
mode_timing_sdc = $(if $(filter %.tcl,$(1)),$(call mode_timing_good_sdc,$(call mode_timing_field,$(1),1)),$(if $(filter good,$(2)),$(call mode_timing_good_sdc,$(call mode_timing_field,$(1),1)),$(call mode_timing_file,$(1))))
mode_timing_edit = $(if $(filter %.tcl,$(1)),CHECK_EDIT=$(call mode_timing_file,$(1)))
mode_timing_case = $(call mode_timing_run,$(call mode_timing_field,$(1),1),$(call mode_timing_sdc,$(1),$(2)),$(call mode_timing_field,$(1),2),$(2),$(call mode_timing_edit,$(1)))

mode_timing_good = \
    if $(call mode_timing_case,$(1),good) > $(call mode_timing_log,$(1)) 2>&1; then \
        echo "ok   $(1) passes"; \
    else \
        echo "FAIL: $(1) does not pass ($(call mode_timing_log,$(1)))"; \
        failed=1; \
    fi;

mode_timing_bad = $(MODE_TIMING_ROOT)/flow/common/expect_failure.sh $(call mode_timing_field,$(1),3) \
    $(call mode_timing_log,$(1)) $(call mode_timing_case,$(1),bad) || failed=1;

check-mode-timing-bad:
	@mkdir -p $(MODE_TIMING_WORK)/bad
	@failed=0; \
	$(foreach case,$(MODE_TIMING_GOOD),$(call mode_timing_good,$(case))) \
	$(foreach case,$(MODE_TIMING_BAD),$(call mode_timing_bad,$(case))) \
	exit $$failed
