# xf_station in scan shift (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Shift holds scan_en high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# every port, 4 ns outside the core plus the longest spine wire
set_input_delay {*}$spine -max 4400 [all_inputs -no_clocks]
set_input_delay {*}$spine -min 0 [all_inputs -no_clocks]
set_output_delay {*}$spine -max 4400 [all_outputs]
set_output_delay {*}$spine -min -40 [get_ports {bc_out[*] rd_data[*] rd_valid}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
