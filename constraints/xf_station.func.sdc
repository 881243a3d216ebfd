# xf_station in functional mode (ps, fF)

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
set spine [at_mean_arrival clk]

# reset, identity, frame strobes, broadcast and register bus from the middle of the spine
set central [get_ports {rst_n station_id[*] frm_strobe frm_swap bc_in[*] reg_wen reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$spine -max 330 $central
set_input_delay {*}$spine -min 0 $central

# samples from the west end of the spine
set_input_delay {*}$spine -max 450 [get_ports {smp_data[*]}]
set_input_delay {*}$spine -min 0 [get_ports {smp_data[*]}]

# readout requests from the east end of the spine
set_input_delay {*}$spine -max 450 [get_ports {rd_en rd_addr[*]}]
set_input_delay {*}$spine -min 0 [get_ports {rd_en rd_addr[*]}]

# broadcast to the hub
set_output_delay {*}$spine -max 300 [get_ports {bc_out[*]}]
set_output_delay {*}$spine -min -40 [get_ports {bc_out[*]}]

# readout data to the column register
set_output_delay {*}$spine -max 300 [get_ports {rd_data[*] rd_valid}]
set_output_delay {*}$spine -min -40 [get_ports {rd_data[*] rd_valid}]

# Scan ports run straight to the top's west pins; the budget follows the
# routed top, whose repeated scan nets reach the far partitions in 155 ps.
# The scan outputs cross at least 100 ps of the top's wire before its pins,
# so the top asks no hold time of them.
set_input_delay {*}$spine -max 680 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$spine -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$spine -max 680 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
