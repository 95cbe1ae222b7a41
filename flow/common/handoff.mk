# Hand-off views of the tile and the cluster, and their checks

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow

HANDOFF_DIR := $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_ROOT)/build/handoff_check
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps

# Source results of each level: by default the one-flow cluster and its tile. Run cluster-34's views
# take HANDOFF_CLUSTER_RESULTS=build/cluster-34/src/build/flow_cluster_eco/results/asap7/eam_cluster/base.
HANDOFF_CLUSTER_RESULTS ?= $(HANDOFF_ROOT)/build/flow_cluster/results/asap7/eam_cluster/base
HANDOFF_TILE_RESULTS ?= $(HANDOFF_ROOT)/build/flow_tile/results/asap7/eam_tile/base
HANDOFF_TILE_VIEWS ?= $(HANDOFF_ROOT)/build/flow_tile/abstract

HANDOFF_CPUS ?= 10-14
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Kit libraries of a corner, every threshold flavour as sign-off reads them, with the SRAM and the tile
HANDOFF_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_kit_slow := SS
handoff_kit_typical := TT
handoff_kit_fast := FF
handoff_kit = $(foreach vt,RVT LVT SLVT,$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
handoff_liberty = $(call handoff_kit,$(handoff_kit_$(1))) $(HANDOFF_LIB_DIR)/fakeram_256x128.lib \
    $(HANDOFF_TILE_VIEWS)/eam_tile_$(1).lib

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/, \
    eam_cluster.gds eam_cluster.lef eam_cluster.v eam_cluster.spef \
    $(HANDOFF_CORNERS:%=eam_cluster_%.lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=eam_cluster_$(mode)_%.sdc)) \
    eam_tile.gds eam_tile.lef eam_tile.v eam_tile.spef $(HANDOFF_CORNERS:%=eam_tile_%.lib))

.PHONY: handoff check-handoff check-handoff-bad

handoff: $(HANDOFF_VIEWS)

# source stamps
HANDOFF_FORCE:

$(HANDOFF_STAMPS)/cluster: HANDOFF_FORCE
	@mkdir -p $(@D)
	@printf 'HANDOFF_CLUSTER_RESULTS=%s\nHANDOFF_TILE_VIEWS=%s\n' '$(HANDOFF_CLUSTER_RESULTS)' \
	    '$(HANDOFF_TILE_VIEWS)' > $@.settings
	@cd $(HANDOFF_ROOT) && flow/common/stamp.sh $@ $(addprefix $(HANDOFF_CLUSTER_RESULTS)/6_final.,odb gds v spef) \
	    $(HANDOFF_CORNERS:%=$(HANDOFF_TILE_VIEWS)/eam_tile_%.lib) constraints/cluster.sdc \
	    flow/cluster/handoff.tcl $@.settings

$(HANDOFF_STAMPS)/tile: HANDOFF_FORCE
	@mkdir -p $(@D)
	@printf 'HANDOFF_TILE_RESULTS=%s\nHANDOFF_TILE_VIEWS=%s\n' '$(HANDOFF_TILE_RESULTS)' \
	    '$(HANDOFF_TILE_VIEWS)' > $@.settings
	@cd $(HANDOFF_ROOT) && flow/common/stamp.sh $@ $(addprefix $(HANDOFF_TILE_RESULTS)/6_final.,gds v spef) \
	    $(HANDOFF_TILE_VIEWS)/eam_tile.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TILE_VIEWS)/eam_tile_%.lib) $@.settings

# copies
handoff_copy = mkdir -p $(@D) && cp $(1) $@.part && mv $@.part $@

$(HANDOFF_DIR)/eam_cluster.%: $(HANDOFF_STAMPS)/cluster
	$(call handoff_copy,$(HANDOFF_CLUSTER_RESULTS)/6_final.$*)

$(HANDOFF_DIR)/eam_tile.%: $(HANDOFF_STAMPS)/tile
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.$*)

$(HANDOFF_DIR)/eam_tile.lef: $(HANDOFF_STAMPS)/tile
	$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/eam_tile.lef)

$(HANDOFF_DIR)/eam_tile_%.lib: $(HANDOFF_STAMPS)/tile
	$(call handoff_copy,$(HANDOFF_TILE_VIEWS)/eam_tile_$*.lib)

# views written by OpenROAD
# The lock keeps sessions one at a time under make -j, so they stay within HANDOFF_THREADS.
HANDOFF_OPENROAD = flock $(HANDOFF_WORK)/openroad.lock taskset -c $(HANDOFF_CPUS) \
    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_ROOT)/flow/cluster/handoff.tcl

# $(call handoff_session,SETTINGS,LOG,OUTPUT)
handoff_session = mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/logs && rm -f $(3) && \
    if ! HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RESULTS=$(HANDOFF_CLUSTER_RESULTS) \
        HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/cluster.sdc $(1) \
        $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/logs/$(2).log 2>&1 || [ ! -s $(3) ]; then \
        tail -n 20 $(HANDOFF_WORK)/logs/$(2).log; \
        echo "handoff: $(3) not written, see $(HANDOFF_WORK)/logs/$(2).log"; \
        exit 1; \
    fi

$(HANDOFF_DIR)/eam_cluster.lef: $(HANDOFF_STAMPS)/cluster
	$(call handoff_session,HANDOFF_VIEW=lef,lef,$@)

# A model takes two sessions: the first records the slew each port's driver gives it, the second
# writes the model at those slews without the drivers.
handoff_model = HANDOFF_CORNER=$(1) HANDOFF_SCRATCH=$(HANDOFF_WORK)/model_$(1) \
    HANDOFF_LIBERTY='$(call handoff_liberty,$(1))'

$(HANDOFF_DIR)/eam_cluster_%.lib: $(HANDOFF_STAMPS)/cluster
	$(call handoff_session,HANDOFF_VIEW=slews $(call handoff_model,$*),slews_$*,$(HANDOFF_WORK)/model_$*/slews.tsv)
	$(call handoff_session,HANDOFF_VIEW=model $(call handoff_model,$*),model_$*,$@)

# One SDC a mode and corner: the port budgets count from the register nearest the mean clock
# arrival, which sign-off chooses at each corner, so each session holds its corner's libraries.
define handoff_sdc_rule
$(HANDOFF_DIR)/eam_cluster_$(1)_$(2).sdc: $(HANDOFF_STAMPS)/cluster
	$$(call handoff_session,HANDOFF_VIEW=sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY='$$(call handoff_liberty,$(2))',sdc_$(1)_$(2),$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# checks
# The model is held to flat timing's worst path at each cluster port (HANDOFF_PATHS, ports.csv of a
# flat run; make signoff writes the default). A missing table fails the model item.
HANDOFF_PATHS ?= $(HANDOFF_ROOT)/build/flat_timing/SS_func/ports.csv
HANDOFF_PATHS_CORNER ?= SS
HANDOFF_PATHS_MODE ?= func
HANDOFF_CASES := $(HANDOFF_ROOT)/tests/cases/handoff

handoff_check = $(PYTHON) $(HANDOFF_ROOT)/scripts/check_handoff.py --views $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
    --cluster-results $(HANDOFF_CLUSTER_RESULTS) --tile-results $(HANDOFF_TILE_RESULTS) \
    --paths $(1) --paths-corner $(2) --paths-mode $(3) \
    --flow-home $(FLOW_HOME) --cpus $(HANDOFF_CPUS) --threads $(HANDOFF_THREADS)

check-handoff:
	$(call handoff_check,$(HANDOFF_PATHS),$(HANDOFF_PATHS_CORNER),$(HANDOFF_PATHS_MODE))

# Bad copies, ITEM:VIEW:EDIT, where EDIT is a sed script in tests/cases/handoff or 'missing' for a
# view left out. Each must fail its item on views that pass it unedited. They run against the
# table in tests/cases, whatever HANDOFF_PATHS names; that table holds the model's own slacks at 15
# port checks (tests/cases/handoff/README.rst), so the unedited model agrees with it.
HANDOFF_BAD := ports:eam_tile.lef:lef_direction.sed ports:eam_cluster.v:netlist_direction.sed \
    ports:eam_cluster_fast.lib:liberty_pin.sed ports:eam_tile_typical.lib:missing \
    shapes:eam_cluster.lef:lef_size.sed shapes:eam_cluster.lef:notch_blocked.sed shapes:eam_tile.lef:lef_pin_moved.sed \
    model:eam_cluster_slow.lib:model_checks.sed \
    sdc:eam_cluster_func_slow.sdc:sdc_port.sed sdc:eam_cluster_shift_fast.sdc:sdc_reference.sed
handoff_test_check = $(call handoff_check,$(HANDOFF_CASES)/paths_SS_func.csv,SS,func)

check-handoff-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@failed=0; \
	$(handoff_test_check) > $(HANDOFF_WORK)/bad/unedited.log 2>&1; \
	for case in $(HANDOFF_BAD); do \
	    item=$${case%%:*}; view=$${case#*:}; view=$${view%%:*}; edit=$${case##*:}; \
	    log=$(HANDOFF_WORK)/bad/$${view}_$${edit%.sed}.log; \
	    [ $$edit = missing ] || edit=$(HANDOFF_CASES)/$$edit; \
	    if ! grep -Eq "^check $$item +0$$" $(HANDOFF_WORK)/bad/unedited.log; then \
	        echo "FAIL $$item: the unedited views do not pass it ($(HANDOFF_WORK)/bad/unedited.log)"; \
	        failed=1; \
	    elif ! $(HANDOFF_ROOT)/flow/common/expect_failure.sh $$item $$log \
	        $(handoff_test_check) --only $$item --bad $$view:$$edit; then \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed
