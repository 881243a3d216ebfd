# Scan flops and clock gates before placement

source $::env(FLOW_ROOT)/common/scan.tcl
source $::env(FLOW_ROOT)/common/clock_gates.tcl

scan_swap
clock_gate_check
