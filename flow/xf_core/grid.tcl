# Power grid of the top, with M7 left to signals

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# spine rails and straps, M8 and M9 over the core
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
# Straps a micron wide and more need a micron between them on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M8 and M9 at the default pitch break the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
# The stacks from M6 to M9 take one column of cuts under each M9 strap: a wider M7 pad
# breaks the layer's 640 nm width limit, and the wide-strap V6 bars need 340 nm to keep
# 45 nm apart.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1

# partitions' M6 pins to the M9 straps
define_pdn_grid -name station -macro -cells xf_station -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid station -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1
