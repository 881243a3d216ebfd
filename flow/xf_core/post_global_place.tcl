# Chains 32 to 35 of the top's own flops by location

source $::env(FLOW_ROOT)/common/scan.tcl

scan_stitch {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}} \
  $::env(REPORTS_DIR)/scan_chains.txt
global_connect

global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon]
estimate_parasitics -placement

# scan_en buffer tree
source $::env(SCAN_ENABLE_TCL)
