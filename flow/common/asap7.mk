# Layout settings shared by both levels, read by the flow's make as part of DESIGN_CONFIG

export PLATFORM      = asap7
export FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)

# libraries
# SLVT is left out, since timing is met without it and it is held to a quarter of the cells.
export ASAP7_USE_VT  = LVT RVT
export CORNER        = WC
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
export CORE_UTILIZATION =
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_PLACE_HALO  = 1.0 1.0

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# placement
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export TNS_END_PERCENT        = 100
