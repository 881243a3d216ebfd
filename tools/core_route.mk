# The router's own settings for the top past placement, read by flow/xf_core/route.mk

# The router's tree builder takes a limit on skew; without one it spends skew on timing.
export CTS_ARGS = -max_skew 20 -buf_list {$(CTS_BUF_LIST)}

# fanin and fanout queries under sta's names
export CORE_TIMER_TCL = $(PROJECT_ROOT)/tools/core_timer.tcl
