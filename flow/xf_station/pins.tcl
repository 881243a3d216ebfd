# Partition ports on the south edge, clock in the middle

source $::env(FLOW_ROOT)/common/pins.tcl

set west [pin_sequence {bc_out[*] bc_in[*] {station_id[*] rst_n} {smp_data[*] frm_strobe frm_swap}
                        reg_wen reg_addr[*] reg_wdata[*]}]
set east [pin_sequence {{rd_en rd_addr[*]} {rd_valid rd_data[*]} scan_en scan_in[*] scan_out[*]}]

# Six M5 tracks (0.288 um) between pins and the clock on the track nearest the middle.
set step 6
set die [[ord::get_db_block] getDieArea]
set middle [nearest_track M5 [expr {([$die xMin] + [$die xMax]) / 2000.0}]]

place_pin_row {clk} M5 $middle $step 0.048
place_pin_row $west M5 [expr {$middle - $step * ([llength $west] + 2)}] $step 0.048
place_pin_row $east M5 [expr {$middle + 3 * $step}] $step 0.048
