# Power grid: M1/M2 rails, M5 and M6 straps, M7 ties, and an M8/M9 mesh
# whose M9 straps are the block's supply pins.

source flow/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh, with M7 straps under the M9 ones to carry M6 up to it
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 21.6 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 21.6 -offset 5.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 2.0 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays above M6 break the cut spacing rules of the deck, so
# the cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their supply pins are M4 stripes, joined to the M5 straps above
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 1.08
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
