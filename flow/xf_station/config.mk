# Station partition

export DESIGN_NAME     = xf_station
export DESIGN_NICKNAME = xf_station

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export SDC_FILE  = $(PROJECT_ROOT)/constraints/xf_station.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# Timing repair sees the slow and the fast corner, the SRAM in both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FOOTPRINT_TCL       = $(FLOW_ROOT)/xf_station/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/xf_station/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/xf_station/macros.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/xf_station/taps.tcl
export PDN_TCL             = $(FLOW_ROOT)/xf_station/grid.tcl
export POST_PDN_TCL        = $(FLOW_ROOT)/xf_station/post_grid.tcl

# routing layers
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/xf_station/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/common/post_detail_place.tcl

# clock tree
# Port budgets follow the tree, so repair waits until the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_ROOT)/xf_station/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/xf_station/post_cts.tcl
# Clock buffers in LVT: the tree's latency sets the 5% derate that the scan ports' narrow
# windows pay on both edges.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/xf_station/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/xf_station/pre_route.tcl

# Fillers only: decap cells laid after routing can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/common/tree_constraints.tcl
