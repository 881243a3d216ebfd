# Core past placement: the tree, routing and the final layout

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PROJECT_ROOT)/tools/core_route.mk

# timing corners
# The top is laid out against the partition's budget view at SS, so that its share of
# every boundary hop stays within the partition's port budget; timed with the real slow
# view, it took up to 504 ps of a 330 ps budget, where the partition needed far less than
# its own share. Hold is repaired against the real fast view. Both carry the partition's
# insertion delay at its clock pin.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(STATION_VIEWS)/xf_station_budget.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(STATION_VIEWS)/xf_station_fast.lib

# clock tree
export CORE_SDC               = $(PROJECT_ROOT)/constraints/xf_core.func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_ROOT)/xf_core/post_cts.tcl
# The top's tree is built of the partition's LVT clock buffers. With RVT buffers the top's
# latency grew more from FF to SS than the partitions' did, so no clock pin driver could
# balance a boundary at both corners (30 to 50 ps early at SS, up to 12 late at FF).
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 12
# the partition's clk pin to its port registers at SS and FF (make station-insertion)
export STATION_PORT_INSERTION = $(file < $(FLOW_BUILD)/xf_core/station/insertion.txt)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/xf_core/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL        = $(FLOW_ROOT)/xf_core/post_route.tcl

# final layout
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/xf_core/pre_final_report.tcl
export STATION_LAYOUT       = $(FLOW_BUILD)/xf_station/orfs/results/asap7/xf_station/base
export ADDITIONAL_GDS       = $(STATION_LAYOUT)/6_final.gds
