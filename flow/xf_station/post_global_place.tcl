# Four scan chains by location

source $::env(FLOW_ROOT)/common/scan.tcl

scan_stitch {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}} \
  $::env(REPORTS_DIR)/scan_chains.txt
global_connect

global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon]
estimate_parasitics -placement

# scan_en is constant in every mode, so its 6,000 loads get a buffer tree of their own.
source $::env(SCAN_ENABLE_TCL)
