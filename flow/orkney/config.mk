# ============================================================================
# config.mk                   Orkney-SVR top, ORFS configuration
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export DESIGN_NAME         = orkney
export DESIGN_NICKNAME     = orkney
export VERILOG_FILES       = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                             $(sort $(wildcard $(RTL_DIR)/orkney/*.sv))
export SDC_FILE            = $(ORKNEY_SDC)

# The record queue is 96 entries of 34 bits in flops, which Yosys sees as
# one memory of 4,352 bits, above the flow's stock limit of 4,096
export SYNTH_MEMORY_MAX_BITS = 8192

# ------------------------------------------------------------ partition ----
# The partition enters as a macro, by the views of its placed database
MARCH_VIEWS                = $(PROJECT_DIR)/build/march/results/ihp-sg13g2/march/base
export ADDITIONAL_LEFS    += $(MARCH_VIEWS)/march.lef
export ADDITIONAL_SLOW_LIBS = $(MARCH_VIEWS)/march_slow.lib
export ADDITIONAL_FAST_LIBS = $(MARCH_VIEWS)/march_fast.lib
export ADDITIONAL_TYP_LIBS  = $(MARCH_VIEWS)/march_typ.lib
# The top's GDS takes the routed partition's layout into its march cells
export ADDITIONAL_GDS     += $(MARCH_VIEWS)/6_final.gds

# ------------------------------------------------------------ floorplan ----
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/orkney/floorplan.tcl
export PIN_PLACEMENT_TCL   = $(FLOW_DIR)/orkney/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/orkney/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export PDN_TCL             = $(FLOW_DIR)/orkney/pdn.tcl
export MAX_ROUTING_LAYER   = Metal5

# ------------------------------------------------------------ placement ----
export PLACE_DENSITY       = 0.60

# Global placement and scan stitching are done in place_seed.tcl, so the
# flow's own call runs in incremental mode and places only the port buffers
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/orkney/place_seed.tcl
export GLOBAL_PLACEMENT_ARGS = -incremental

# Global placement's own repair can leave a repeater of a long net in a
# channel, whose nearest legal site is then in the north margin or the
# south band, up to the partition's height away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 1700}

# --------------------------------------------------------------- repair ----
# The top's hold misses are mostly flop-to-flop paths with no logic (scan
# chains, the record queue's shifting entries) between gated branches.
# The shared margin of 0.15 ns asked 6,273 hold buffers of run 24 after the
# tree; 35 ps was the largest gap seen between the flow and sign-off, so
# 0.08 ns keeps twice that in hand. Repair after global routing times the
# routed tree again.
export HOLD_SLACK_MARGIN   = 0.08

# ----------------------------------------------------------- clock tree ----
# The clock tree script places the H-tree to the partition taps and the
# branches to the top's own registers, then runs the tree builder below
# the branch heads named here. CTS_ARGS replaces the cluster size and
# buffer distance of the shared settings, so they are given again here.
export PRE_CTS_TCL         = $(FLOW_DIR)/orkney/clock_tree.tcl

# The trunk is routed alone on TopMetal1 and TopMetal2 at the end of the
# tree stage and returned to the detailed router after global routing
# (trunk_route.tcl).
export POST_CTS_TCL         = $(FLOW_DIR)/orkney/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/orkney/trunk_release.tcl
export CTS_ARGS            = -clk_nets {clock_chain_west clock_chain_east clock_top_west clock_top_east clock_top_far clock_gated} \
                             -sink_clustering_enable -sink_clustering_size 8 \
                             -distance_between_buffers 200

# -------------------------------------------------------------- routing ----
export FASTROUTE_TCL       = $(FLOW_DIR)/orkney/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/orkney/antennas.tcl
