# Station partition

export DESIGN_NAME     = xf_station
export DESIGN_NICKNAME = xf_station

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/xf_station.func.sdc

# floorplan
export FOOTPRINT_TCL       = $(FLOW_ROOT)/xf_station/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/xf_station/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/xf_station/macros.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/xf_station/taps.tcl
export PDN_TCL             = $(FLOW_ROOT)/xf_station/grid.tcl

# routing layers
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/xf_station/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/common/post_detail_place.tcl
