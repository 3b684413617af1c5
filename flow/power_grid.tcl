# The power grid's definition, shared by the power stage and by trials on a
# placed database. M1/M2 rails, M5 and M6 straps, M7 ties, and an M8/M9 mesh
# whose M9 straps are the block's supply pins.
#
# The M9 straps follow the bump map of the specification (Power grid): each
# rail's bumps stand on a 50 um grid, VDD at x = 25 + 50i and VSS at x = 50i
# from the die's west edge. A strap pair every 10 um puts a VDD strap under
# every VDD bump and a VSS strap under every VSS bump. The core starts 2.16 um
# into the die, and offsets count from the core's edge to a strap's centre:
# the first VSS strap stands on the M9 track at 10.036 um.

foreach {name value} {
  grid_m7_pitch 21.6
  grid_m8_pitch 10.8
  grid_m9_pitch 10.0
  grid_m9_offset 7.876
} {
  if {![info exists ::$name]} {
    set ::$name $value
  }
}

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

# mesh, with M7 straps to carry M6 up to it
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::grid_m7_pitch -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $::grid_m8_pitch -offset 5.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$::grid_m9_pitch / 2 - 1.6}] -pitch $::grid_m9_pitch -offset $::grid_m9_offset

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
