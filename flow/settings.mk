# ============================================================================
# settings.mk                 IHP SG13G2 settings shared by both levels
# ============================================================================

export PLATFORM            = ihp-sg13g2
SETTINGS_DIR              := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR        ?= $(abspath $(SETTINGS_DIR)/..)
export RTL_DIR            ?= $(PROJECT_DIR)/rtl
export FLOW_DIR            = $(PROJECT_DIR)/flow

# ------------------------------------------------------------------ kit ----
SRAM_NAME                  = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR                   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB_DIR               = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                             $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES      = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib \
                             $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES       = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib \
                             $(ADDITIONAL_TYP_LIBS)
export LIB_FILES           = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS     = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
# Placement and routing read a copy of the SRAM's abstract whose input
# gate areas count each pin's inner wire, so that the router's antenna
# repair meets the kit's strict deck (sram_lef.py); make writes it into
# the build before either level's synthesis.
export SRAM_FLOW_LEF      ?= $(PROJECT_DIR)/build/sram/$(SRAM_NAME).lef
export ADDITIONAL_LEFS    += $(SRAM_FLOW_LEF)
export ADDITIONAL_GDS     += $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# ------------------------------------------------------------ synthesis ----
# Mapping with the area script gives faster logic on this kit than the
# speed script, and the buffers that ABC adds are taken out at floorplan.
export SYNTH_HDL_FRONTEND  = slang
export ABC_AREA            = 1
export REMOVE_ABC_BUFFERS  = 1

# Register groups of 8 flops and more on one enable get a clock gate
export SYNTH_SCRIPT        = $(FLOW_DIR)/synth.tcl
export CLOCK_GATE_MIN_FLOPS = 8

# ------------------------------------------------------------ floorplan ----
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl

# ------------------------------------------------------------ placement ----
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------- clock tree ----
# Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE    = 8
export CTS_BUF_DISTANCE    = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(FLOW_DIR)/post_cts.tcl

# --------------------------------------------------------------- repair ----
# Sign-off extracts its own parasitics, per corner, and read up to 35 ps of
# hold and 5% of slew and load worse than the flow on a first routed
# partition, so repair keeps that much in hand.
export SETUP_SLACK_MARGIN  = 0.05
export HOLD_SLACK_MARGIN   = 0.15
export SLEW_MARGIN         = 40
export CAP_MARGIN          = 20

# -------------------------------------------------------------- top plan ----
# Regions of the top around the four partitions, in um. The partition's
# outline is chosen from these so that the top stays a 5:1 strip.
export TOP_WEST_REGION     = 850
export TOP_EAST_REGION     = 450
export TOP_CHANNEL         = 40
export TOP_SOUTH_BAND      = 60
export TOP_NORTH_MARGIN    = 20
export TOP_MARGIN          = 10
export TOP_ASPECT          = 5.0

# ------------------------------------------------------------- finishing ----
# The kit's decap cells break rule M1.b beside some cells, so the rows are
# filled with plain fill cells alone
export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2
