# ============================================================================
# Makefile                    Orkney-SVR build, flow and sign-off
# ============================================================================

SHELL        := /bin/bash
PROJECT      := $(abspath .)
BUILD        := $(PROJECT)/build
STAMPS       := $(BUILD)/stamps
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES    ?= 4
STAGE        := scripts/stage.sh
SIGNOFF      := signoff
OPENROAD     := openroad -no_init -exit -threads $(NUM_CORES)

export RTL_DIR ?= $(PROJECT)/rtl

# ORFS for one level: $(call orfs,LEVEL,TARGETS)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
         ORKNEY_SDC=$(BUILD)/$(1)/flow.sdc $(2)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: all cases bench synth floorplan place abstract early check-floorplan ci signoff clean \
        synth-march floorplan-march place-march abstract-march \
        synth-orkney floorplan-orkney place-orkney early-march early-orkney

all: place

# ============================================================================
#  Model and cases
# ============================================================================
cases:
	python3 model/generate_cases.py --check
	python3 model/test_model.py

# ============================================================================
#  Testbench at both levels
# ============================================================================
bench:
	$(SIGNOFF) run signoff/march.toml  --only lock,design,bench --out $(BUILD)/signoff_ci/march
	$(SIGNOFF) run signoff/orkney.toml --only lock,design,bench --out $(BUILD)/signoff_ci/orkney

# ============================================================================
#  Flow constraints
# ============================================================================
# ORFS reads one SDC, so the flow clocks and the interface budgets are
# joined for it; sign-off reads the same files as a list.
$(BUILD)/%/flow.sdc: constraints/%/flow.sdc constraints/%/interface.sdc
	mkdir -p $(@D)
	cat $^ > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ============================================================================
#  march partition
# ============================================================================
FLOW_COMMON    := flow/settings.mk flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl \
                  flow/place_repair.tcl flow/post_cts.tcl
MARCH_SETTINGS := $(FLOW_COMMON) $(addprefix flow/march/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl) \
                  $(BUILD)/march/flow.sdc

synth-march: $(BUILD)/march/flow.sdc
	$(STAGE) $(STAMPS)/march.synth $(RTL_DIR)/common $(RTL_DIR)/march flow/settings.mk \
	  flow/march/config.mk $(BUILD)/march/flow.sdc -- \
	  bash -c 'rm -f $(call results,march)/clock_period.txt && \
	           $(call orfs,march,do-yosys-canonicalize do-yosys do-1_synth)'

floorplan-march: synth-march
	$(STAGE) $(STAMPS)/march.floorplan $(STAMPS)/march.synth $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-floorplan)

place-march: floorplan-march
	$(STAGE) $(STAMPS)/march.place $(STAMPS)/march.floorplan $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-place)

# Each corner's view is written in a session of its own, because with
# several corners loaded every view gets the slow clock-to-output.
abstract-march: place-march
	$(STAGE) $(STAMPS)/march.abstract $(STAMPS)/march.place flow/march/abstract.tcl -- \
	  bash -c 'for corner in slow typ fast; do \
	             RESULTS=$(call results,march) CORNER=$$corner \
	             $(OPENROAD) flow/march/abstract.tcl -log $(BUILD)/march/abstract_$$corner.log || exit 1; \
	           done'

# ============================================================================
#  orkney top
# ============================================================================
ORKNEY_SETTINGS := $(FLOW_COMMON) $(addprefix flow/orkney/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl) \
                   $(BUILD)/orkney/flow.sdc

synth-orkney: $(BUILD)/orkney/flow.sdc abstract-march
	$(STAGE) $(STAMPS)/orkney.synth $(STAMPS)/march.abstract $(RTL_DIR)/common $(RTL_DIR)/orkney \
	  flow/settings.mk flow/orkney/config.mk $(BUILD)/orkney/flow.sdc -- \
	  bash -c 'rm -f $(call results,orkney)/clock_period.txt && \
	           $(call orfs,orkney,do-yosys-canonicalize do-yosys do-1_synth)'

floorplan-orkney: synth-orkney
	$(STAGE) $(STAMPS)/orkney.floorplan $(STAMPS)/orkney.synth $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,do-floorplan)

place-orkney: floorplan-orkney
	$(STAGE) $(STAMPS)/orkney.place $(STAMPS)/orkney.floorplan $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,do-place)

# ============================================================================
#  Stages of both levels
# ============================================================================
synth:     synth-march synth-orkney
floorplan: floorplan-march floorplan-orkney
place:     place-march place-orkney
abstract:  abstract-march

# ============================================================================
#  Checks
# ============================================================================
early: early-march early-orkney

early-march: place-march
	$(SIGNOFF) run signoff/march.toml --early $(call results,march)/3_place.odb \
	  --out $(BUILD)/signoff_ci/march.early

early-orkney: synth-orkney
	$(SIGNOFF) run signoff/orkney.toml --early $(call results,orkney)/1_2_yosys.v \
	  --out $(BUILD)/signoff_ci/orkney.early

check-flow: place-march
	LEVEL=march RESULTS=$(call results,march) $(OPENROAD) scripts/check_flow.tcl

check-floorplan: place-march place-orkney
	LEVEL=march  RESULTS=$(call results,march)  $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=orkney RESULTS=$(call results,orkney) $(OPENROAD) scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh

# ============================================================================
#  Sign-off: both levels to GDS, then the whole sign-off run
# ============================================================================
# The partition's views for the top come from its finished layout here.
.PHONY: finish-march finish-orkney
finish-march: place-march
	$(STAGE) $(STAMPS)/march.finish $(STAMPS)/march.place $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-cts do-route do-finish)
	$(STAGE) $(STAMPS)/march.final_views $(STAMPS)/march.finish flow/march/abstract.tcl -- \
	  bash -c 'for corner in slow typ fast; do \
	             RESULTS=$(call results,march) CORNER=$$corner STAGE=6_final \
	             $(OPENROAD) flow/march/abstract.tcl -log $(BUILD)/march/final_views_$$corner.log || exit 1; \
	           done'

finish-orkney: finish-march place-orkney
	$(STAGE) $(STAMPS)/orkney.finish $(STAMPS)/orkney.place $(STAMPS)/march.final_views $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,do-cts do-route do-finish)

signoff: finish-march finish-orkney
	$(SIGNOFF) run signoff/march.toml
	$(SIGNOFF) run signoff/orkney.toml

clean:
	rm -rf $(BUILD)/march $(BUILD)/orkney $(STAMPS) $(BUILD)/signoff_ci
