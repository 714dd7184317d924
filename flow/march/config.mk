# ============================================================================
# config.mk                   march partition, ORFS configuration
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export DESIGN_NAME         = march
export DESIGN_NICKNAME     = march
export VERILOG_FILES       = $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                             $(sort $(wildcard $(RTL_DIR)/march/*.sv))
export SDC_FILE            = $(ORKNEY_SDC)

# ------------------------------------------------------------ floorplan ----
# The outline follows from the synthesized area; see floorplan.tcl
export UTILIZATION         = 0.52
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/march/floorplan.tcl
export PIN_PLACEMENT_TCL   = $(FLOW_DIR)/march/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/march/macros.tcl
export MACRO_PLACE_HALO    = 10 10
export PDN_TCL             = $(FLOW_DIR)/march/pdn.tcl
export MAX_ROUTING_LAYER   = Metal5

# ------------------------------------------------------------ placement ----
export PLACE_DENSITY       = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/march/antennas.tcl

# -------------------------------------------------------- global route ----
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/march/global_route.tcl
