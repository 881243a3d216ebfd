# Core past placement: the tree, routing and the final layout

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PROJECT_ROOT)/tools/core_route.mk

# timing corners
# From the tree on, the top is timed with the partition's real views, whose clock pins
# carry the partition's insertion delay.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(STATION_VIEWS)/xf_station_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(STATION_VIEWS)/xf_station_fast.lib

# clock tree
export CORE_SDC               = $(PROJECT_ROOT)/constraints/xf_core.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/xf_core/post_cts.tcl
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 12
# the partition's clk pin to its port registers at SS and FF (make station-insertion)
export STATION_PORT_INSERTION = $(file < $(FLOW_BUILD)/xf_core/station/insertion.txt)

# routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final layout
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/xf_core/pre_final_report.tcl
export STATION_LAYOUT       = $(FLOW_BUILD)/xf_station/orfs/results/asap7/xf_station/base
export ADDITIONAL_GDS       = $(STATION_LAYOUT)/6_final.gds
