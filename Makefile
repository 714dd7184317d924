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

# Timing ECO of one level: $(call eco,LEVEL,CORNERS[,VARIABLES])
eco = bash -c 'rm -f $(call results,$(1))/5_4_eco.odb && $(call orfs,$(1),CORNERS="$(2)" $(3) RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run) && \
               cp $(call results,$(1))/5_4_eco.odb $(call results,$(1))/5_route.odb'

# Slow-corner setup of one level's ECO database, in a session of that
# corner alone: $(call eco_setup,LEVEL,DATABASE,STEP)
eco_setup = $(call orfs,$(1),CORNERS=slow ECO_SETUP_INPUT=$(2) ECO_SETUP_STEP=$(3) \
              ECO_SLOW_SETUP_MARGIN=$(ECO_SLOW_SETUP_MARGIN) RUN_SCRIPT=$(PROJECT)/flow/eco_setup.tcl \
              RUN_LOG_NAME_STEM=5_5_eco_setup_$(3) run)

# Hold-only ECO pass of one level on the first pass's result, with its
# slow-corner setup read before and checked after (flow/LEVEL/eco_hold.tcl):
# $(call eco_hold,LEVEL,CORNERS[,VARIABLES])
eco_hold = bash -c 'rm -f $(call results,$(1))/5_5_eco_hold.odb && \
                    $(call eco_setup,$(1),5_4_eco.odb,before) && \
                    $(call orfs,$(1),CORNERS="$(2)" $(3) ECO_HOLD_ONLY=1 \
                    ECO_INPUT=5_4_eco.odb ECO_NAME=5_5_eco_hold RUN_SCRIPT=$(PROJECT)/flow/$(1)/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold run) && \
                    $(call eco_setup,$(1),5_5_eco_hold.odb,after) && \
                    cp $(call results,$(1))/5_5_eco_hold.odb $(call results,$(1))/5_route.odb'

.PHONY: all cases bench synth floorplan place cts route finish early check-floorplan ci signoff clean \
        synth-march floorplan-march place-march cts-march route-march eco-march finish-march views-march \
        synth-orkney floorplan-orkney place-orkney cts-orkney route-orkney eco-orkney eco-hold-orkney eco-fix-orkney finish-orkney \
        early-march early-orkney power-sources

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
	$(SIGNOFF) run signoff/march.toml  --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/march
	$(SIGNOFF) run signoff/orkney.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/orkney

# Proofs that the surviving mutants change no port, each beside a variant
# that must fail
.PHONY: mutant-proofs
mutant-proofs:
	scripts/mutant_proofs.sh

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
# The SRAM abstract that placement and routing read at both levels
SRAM_NAME      := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_FLOW_LEF  := $(BUILD)/sram/$(SRAM_NAME).lef
$(SRAM_FLOW_LEF): flow/sram_lef.py
	mkdir -p $(@D)
	python3 flow/sram_lef.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM_NAME).lef $@

FLOW_COMMON    := flow/settings.mk flow/tracks.tcl flow/fastroute.tcl flow/tapcell.tcl \
                  flow/place_repair.tcl flow/post_cts.tcl flow/synth.tcl flow/scan_swap.tcl \
                  flow/scan_stitch.tcl $(SRAM_FLOW_LEF)
MARCH_SETTINGS := $(FLOW_COMMON) $(addprefix flow/march/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl balance_gates.tcl \
                  antennas.tcl input_diodes.tcl global_route.tcl) \
                  $(BUILD)/march/flow.sdc

synth-march: $(BUILD)/march/flow.sdc $(SRAM_FLOW_LEF)
	$(STAGE) $(STAMPS)/march.synth $(RTL_DIR)/common $(RTL_DIR)/march flow/settings.mk \
	  flow/synth.tcl flow/march/config.mk $(BUILD)/march/flow.sdc -- \
	  bash -c 'rm -f $(call results,march)/clock_period.txt && \
	           $(call orfs,march,do-yosys-canonicalize do-yosys do-1_synth)'

floorplan-march: synth-march
	$(STAGE) $(STAMPS)/march.floorplan $(STAMPS)/march.synth $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-floorplan)

place-march: floorplan-march
	$(STAGE) $(STAMPS)/march.place $(STAMPS)/march.floorplan $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-place)

cts-march: place-march
	$(STAGE) $(STAMPS)/march.cts $(STAMPS)/march.place $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-cts)

route-march: cts-march
	$(STAGE) $(STAMPS)/march.route $(STAMPS)/march.cts $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-route)

# The timing ECO works on the routed database with extracted parasitics
# and hands the flow's finish stage a new 5_route.odb.
eco-march: route-march
	$(STAGE) $(STAMPS)/march.eco $(STAMPS)/march.route flow/eco.tcl -- \
	  $(call eco,march,slow typ fast)

finish-march: eco-march
	$(STAGE) $(STAMPS)/march.finish $(STAMPS)/march.eco $(MARCH_SETTINGS) -- \
	  $(call orfs,march,do-finish do-gds)

# The top reads the partition's views from its placed database while the
# partition is being built (CI), and from its finished layout for sign-off
# (MARCH_VIEWS_STAGE = 6_final). Each corner's view is written in a session
# of its own, because with several corners loaded every view gets the slow
# clock-to-output.
MARCH_VIEWS_STAGE ?= 3_place
ifeq ($(MARCH_VIEWS_STAGE),6_final)
MARCH_VIEWS_FROM  := finish-march
MARCH_VIEWS_STAMP := $(STAMPS)/march.finish
else
MARCH_VIEWS_FROM  := place-march
MARCH_VIEWS_STAMP := $(STAMPS)/march.place
endif
MARCH_VIEW_FILES  := $(addprefix $(call results,march)/,march.lef march_slow.lib march_typ.lib march_fast.lib \
                       march_clock_slow.txt march_clock_typ.txt march_clock_fast.txt)

views-march: $(MARCH_VIEWS_FROM)
	$(STAGE) $(STAMPS)/march.views $(MARCH_VIEWS_STAMP) flow/march/abstract.tcl flow/lef_antennas.py -- \
	  bash -c 'for corner in slow typ fast; do \
	             RESULTS=$(call results,march) CORNER=$$corner STAGE=$(MARCH_VIEWS_STAGE) \
	             $(OPENROAD) flow/march/abstract.tcl -log $(BUILD)/march/views_$$corner.log || exit 1; \
	           done && \
	           openroad -python -no_init -exit flow/lef_antennas.py \
	             $(call results,march)/$(MARCH_VIEWS_STAGE).odb $(call results,march)/march.lef'

# ============================================================================
#  orkney top
# ============================================================================
ORKNEY_SETTINGS := $(FLOW_COMMON) $(addprefix flow/orkney/,config.mk floorplan.tcl macros.tcl pins.tcl pdn.tcl \
                   place_seed.tcl clock_tree.tcl antennas.tcl fastroute.tcl post_cts.tcl trunk_route.tcl \
                   trunk_first.tcl trunk_release.tcl trunk_open.tcl input_diodes.tcl) $(BUILD)/orkney/flow.sdc

synth-orkney: $(BUILD)/orkney/flow.sdc views-march $(SRAM_FLOW_LEF)
	$(STAGE) $(STAMPS)/orkney.synth $(MARCH_VIEW_FILES) $(RTL_DIR)/common $(RTL_DIR)/orkney \
	  flow/settings.mk flow/synth.tcl flow/orkney/config.mk $(BUILD)/orkney/flow.sdc -- \
	  bash -c 'rm -f $(call results,orkney)/clock_period.txt && \
	           $(call orfs,orkney,do-yosys-canonicalize do-yosys do-1_synth)'

floorplan-orkney: synth-orkney
	$(STAGE) $(STAMPS)/orkney.floorplan $(STAMPS)/orkney.synth $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,do-floorplan)

place-orkney: floorplan-orkney
	$(STAGE) $(STAMPS)/orkney.place $(STAMPS)/orkney.floorplan $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,do-place)

# The top's tree stage and global routing repair on the slow corner alone.
# With both corners loaded, clk_lite takes the slow corner's delays up to
# its clock gate at the fast corner too: on s_axil_wdata[0] the capture
# clock reached the gate at 2.48 ns instead of 1.17 ns, and the tree
# stage's repair began at -2.916 ns and left ten hold buffers where three
# meet sign-off's fast corner (orkney run 39, 1,236 hold buffers on the
# AXI4-Lite paths). Fast-corner hold is repaired after the ECO, in a
# session of its own (eco-hold-orkney).
cts-orkney: place-orkney
	$(STAGE) $(STAMPS)/orkney.cts $(STAMPS)/orkney.place $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,CORNERS=slow do-cts)

route-orkney: cts-orkney
	$(STAGE) $(STAMPS)/orkney.route $(STAMPS)/orkney.cts $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,CORNERS=slow do-route)

# The ECO trims late clock branches, moves tie cells beside the macro pins
# that they hold and, in its new global route, routes the trunk alone
# again first.
ORKNEY_ECO_HOOKS := ECO_CLOCK_TCL=$(PROJECT)/flow/orkney/clock_trim.tcl \
                    ECO_PLACE_TCL=$(PROJECT)/flow/orkney/tie_cells.tcl \
                    ECO_PRE_ROUTE_TCL=$(PROJECT)/flow/orkney/trunk_first.tcl \
                    ECO_POST_ROUTE_TCL=$(PROJECT)/flow/orkney/trunk_release.tcl \
                    ECO_ROUTED_TCL=$(PROJECT)/flow/orkney/trunk_open.tcl

# The top's ECO loads the slow corner alone. With a second corner loaded,
# clk_lite takes the slow corner's latency up to its divider at that
# corner too, and repair would buffer hold misses that sign-off, one
# corner at a time, does not see (-1.0 ns on u_registers.s_axil_rdata at
# the flow's global routing, orkney run 33).
eco-orkney: route-orkney
	$(STAGE) $(STAMPS)/orkney.eco $(STAMPS)/orkney.route flow/eco.tcl flow/orkney/clock_trim.tcl \
	  flow/orkney/trunk_route.tcl flow/orkney/trunk_first.tcl flow/orkney/trunk_release.tcl flow/orkney/trunk_open.tcl \
	  flow/orkney/tie_cells.tcl -- \
	  $(call eco,orkney,slow,$(ORKNEY_ECO_HOOKS))

# The slow ECO's clock trim moves the gated branches after every hold
# repair that saw the fast corner, and left a Q to D hop in u_staging at
# -0.024 ns of flat hold there (orkney run 39). A second ECO pass loads
# the fast corner alone and repairs hold only, then routes again. In trial
# run 41 its margin of 0.04 ns came out at -0.000 ns after the new route,
# and flat timing read an input path 43 ps below the ECO's own session
# (pose_data[50], -0.043 ns), so the pass repairs to 0.10 ns.
#
# The fast pass cannot see the slow corner, and in orkney run 44 its hold
# buffers took the top's setup from +0.725 ns to +0.152 ns at sign-off. Its
# result is therefore timed again at the slow corner alone, and the stage
# fails when the worst slack there is under ECO_SLOW_SETUP_MARGIN. On run
# 44's database that session read 0.128 ns where sign-off's worst was
# +0.152 ns, so the session reads low, and 20 ps is kept for the
# difference in extraction between the two.
ECO_SLOW_SETUP_MARGIN := 0.02

eco-hold-orkney: eco-orkney
	$(STAGE) $(STAMPS)/orkney.eco_hold $(STAMPS)/orkney.eco flow/eco.tcl flow/eco_setup.tcl flow/orkney/eco_hold.tcl \
	  flow/orkney/trunk_route.tcl flow/orkney/trunk_first.tcl flow/orkney/trunk_release.tcl flow/orkney/trunk_open.tcl \
	  flow/orkney/tie_cells.tcl -- \
	  $(call eco_hold,orkney,fast,$(ORKNEY_ECO_HOOKS) ECO_HOLD_MARGIN=0.10)

# A last pass on the hold pass's result mends what the repair stages left
# for sign-off alone to find (flow/orkney/eco_fix.tcl): clock-gate clones
# without a clock, and slew within 12% of the limit, because sign-off
# scales wire capacitance by 1.12 at the slow corner. It repairs hold at
# the slow corner to 0 ns and routes again as the ECO passes do.
eco-fix-orkney: eco-hold-orkney
	$(STAGE) $(STAMPS)/orkney.eco_fix $(STAMPS)/orkney.eco_hold flow/eco.tcl flow/orkney/eco_fix.tcl \
	  flow/orkney/trunk_route.tcl flow/orkney/trunk_first.tcl flow/orkney/trunk_release.tcl flow/orkney/trunk_open.tcl \
	  flow/orkney/tie_cells.tcl -- \
	  bash -c 'rm -f $(call results,orkney)/5_6_eco_fix.odb && \
	           $(call orfs,orkney,CORNERS=slow $(ORKNEY_ECO_HOOKS) ECO_PLACE_TCL=$(PROJECT)/flow/orkney/eco_fix.tcl \
	             ECO_HOLD_ONLY=1 ECO_HOLD_MARGIN=0 ECO_INPUT=5_5_eco_hold.odb ECO_NAME=5_6_eco_fix \
	             RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_fix run) && \
	           cp $(call results,orkney)/5_6_eco_fix.odb $(call results,orkney)/5_route.odb'

finish-orkney: eco-fix-orkney
	$(STAGE) $(STAMPS)/orkney.finish $(STAMPS)/orkney.eco_fix $(ORKNEY_SETTINGS) -- \
	  $(call orfs,orkney,do-finish do-gds)

# ============================================================================
#  Stages of both levels
# ============================================================================
synth:     synth-march synth-orkney
floorplan: floorplan-march floorplan-orkney
place:     place-march place-orkney
cts:       cts-march cts-orkney
route:     route-march route-orkney
eco:       eco-march eco-orkney eco-hold-orkney eco-fix-orkney
finish:    finish-march finish-orkney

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

# README picture of the finished top: partitions, SRAMs, standard cells
# and the clock wires, without the supply grid
.PHONY: picture
picture:
	mkdir -p $(BUILD)/checks
	openroad -python -no_init -exit scripts/clock_wires.py $(call results,orkney)/6_final.odb \
	  $(BUILD)/checks/clock_wires.txt
	klayout -zz -r scripts/picture.py -rd gds=$(call results,orkney)/6_final.gds \
	  -rd clock=$(BUILD)/checks/clock_wires.txt -rd image=runs/orkney_routed.png -rd width=1200

# Supply feed points of the top's IR check, from its finished layout
power-sources:
	$(OPENROAD) scripts/power_sources.tcl

check-flow: place-march
	LEVEL=march RESULTS=$(call results,march) $(OPENROAD) scripts/check_flow.tcl

check-floorplan: place-march place-orkney
	LEVEL=march  RESULTS=$(call results,march)  $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=orkney RESULTS=$(call results,orkney) $(OPENROAD) scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh

# ============================================================================
#  Sign-off: both levels to GDS, the sign-off runs and the project's checks
# ============================================================================
STA := sta -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: layout checks scan-shift reset-xprop status-resets clock-report flat-timing hold-share utilization \
        layers antenna-check
layout:
	$(MAKE) --no-print-directory finish-march finish-orkney MARCH_VIEWS_STAGE=6_final

# Every check runs and prints its verdict whatever the others give, and
# the target fails if any of them fails. The checks read the RTL or the
# finished layout as they stand and have no prerequisite, so that a
# failing one cannot stop the rest.
CHECKS := scan-shift reset-xprop status-resets clock-report flat-timing hold-share utilization layers \
          antenna-check

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks: $(CHECKS)"

scan-shift:
	status=0; \
	STAGE=6_final NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh march || status=1; \
	STAGE=6_final NUM_CORES=$(NUM_CORES) scripts/scan_shift.sh orkney || status=1; \
	exit $$status

reset-xprop:
	STAGE=6_final scripts/reset_xprop.sh

# Core flops that clk_lite samples, and the assertion of their resets
status-resets:
	mkdir -p $(BUILD)/checks && \
	  CHECKS_DIR=$(BUILD)/checks yosys -q -l $(BUILD)/checks/status_resets.log -c scripts/status_resets.tcl && \
	  python3 scripts/status_resets.py $(BUILD)/checks/status_resets.json

clock-report:
	TOP_RESULTS=$(call results,orkney) MARCH_RESULTS=$(call results,march) NUM_CORES=$(NUM_CORES) \
	  $(OPENROAD) scripts/clock_report.tcl

flat-timing:
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner $(STA) scripts/flat_timing.tcl || status=1; \
	done; done; \
	exit $$status

hold-share:
	status=0; \
	LEVEL=march  $(OPENROAD) scripts/hold_share.tcl || status=1; \
	LEVEL=orkney $(OPENROAD) scripts/hold_share.tcl || status=1; \
	exit $$status

utilization:
	$(OPENROAD) scripts/check_utilization.tcl

layers:
	$(OPENROAD) scripts/check_layers.tcl

antenna-check:
	NUM_CORES=$(NUM_CORES) scripts/antenna_check.sh

# Every part runs, so that one miss does not hide the others. The
# partition's sign-off runs while the top is built, and the top's after it,
# because its levels check reads the partition's report. The project's
# checks run beside the top's sign-off. Neither make call runs in parallel,
# because the flow's own targets (do-finish do-gds) must run in order.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6
SIGNOFF_LOGS  := $(BUILD)/signoff_logs

signoff:
	$(MAKE) --no-print-directory finish-march views-march MARCH_VIEWS_STAGE=6_final
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(SIGNOFF) run signoff/march.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)/march.log 2>&1 & march=$$!; \
	$(MAKE) --no-print-directory finish-orkney MARCH_VIEWS_STAGE=6_final || status=1; \
	wait $$march || status=1; \
	tail -n 3 $(SIGNOFF_LOGS)/march.log; \
	if [ ! -f $(BUILD)/signoff/march/report.json ]; then \
	  echo "FAIL signoff: the top counts each partition with the partition's own sign-off run, and $(BUILD)/signoff/march/report.json is absent"; \
	  status=1; \
	fi; \
	$(MAKE) --no-print-directory checks >$(SIGNOFF_LOGS)/checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/orkney.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/orkney.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	wait $$checks || status=1; \
	grep -E 'PASS|FAIL|Error' $(SIGNOFF_LOGS)/checks.log | tail -n 60; \
	exit $$status

clean:
	rm -rf $(BUILD)/march $(BUILD)/orkney $(STAMPS) $(BUILD)/signoff_ci $(BUILD)/checks

# ============================================================================
#  Hand-off views
# ============================================================================
# Built from both levels' finished databases as they stand. The target has
# no prerequisite, because the stage stamps hash NUM_CORES and would
# rebuild the layout. The script fails on any missing input instead.
.PHONY: handoff
HANDOFF_RUN_MARCH  ?=
HANDOFF_RUN_ORKNEY ?=

handoff:
	NUM_CORES=$(NUM_CORES) HANDOFF_RUN_MARCH=$(HANDOFF_RUN_MARCH) \
	  HANDOFF_RUN_ORKNEY=$(HANDOFF_RUN_ORKNEY) bash scripts/handoff.sh
