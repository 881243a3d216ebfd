# Core: eight station partitions on the spine

export DESIGN_NAME     = xf_core
export DESIGN_NICKNAME = xf_core

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/xf_core.func.sdc

# The partition is a block. Its budget view holds the top to the partition's port budgets.
# Its abstract is a copy with the obstructions opened over the pins (flow/xf_core/open_pins.py).
export STATION_VIEWS    = $(FLOW_BUILD)/xf_station/views
export ADDITIONAL_LEFS += $(FLOW_BUILD)/xf_core/station/xf_station.lef
export ADDITIONAL_LIBS += $(STATION_VIEWS)/xf_station_budget.lib

# floorplan
export FOOTPRINT_TCL       = $(FLOW_ROOT)/xf_core/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_ROOT)/xf_core/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/xf_core/macros.tcl
export TAPCELL_TCL         = $(FLOW_ROOT)/xf_core/taps.tcl
export PDN_TCL             = $(FLOW_ROOT)/xf_core/grid.tcl
export MACRO_ROWS_HALO_X   = 0.5
export MACRO_ROWS_HALO_Y   = 0.5

# routing layers
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/xf_core/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/common/post_detail_place.tcl
