# xf_core in functional mode (ps, fF)

# clock
create_clock -name clk -period 941 [get_ports clk]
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

# Functional mode holds scan_en low, so the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# station lanes from the ingest block
set_input_delay {*}$outside -max 380 [get_ports {lane_data[*] lane_frame}]
set_input_delay {*}$outside -min 0 [get_ports {lane_data[*] lane_frame}]

# command stream
set_input_delay {*}$outside -max 470 [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_tdata[*] cmd_tvalid cmd_tlast}]
set_output_delay {*}$outside -max 470 [get_ports cmd_tready]
set_output_delay {*}$outside -min 0 [get_ports cmd_tready]

# result stream
set_input_delay {*}$outside -max 470 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set_output_delay {*}$outside -max 470 [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {res_tdata[*] res_tvalid res_tlast}]

# reset and scan
set_input_delay {*}$outside -max 470 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
