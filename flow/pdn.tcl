# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, then sparse M7 straps that join M6 to M8 (M6 and M8
# both run horizontally) and the supply-only M8 and M9 straps, whose M9 shapes are the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.16

# M9 straps
# Half the 40 um pitch of the bump array, and placed so that the array, centred on the die,
# has each VDD bump on a VDD strap and each VSS bump 3.2 um from the middle of its pad on a
# VSS strap.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 9.3

# M8 straps
# The filter row draws about 3 W/mm2, over twice the mean, so the north half gets a second set
# of M8 straps between the first.
set m8_pitch 21.6
set north_start [expr {ceil($core_height / 2 / $m8_pitch) * $m8_pitch + 3.6 + $m8_pitch / 2}]
set north_count [expr {int(($core_height - $north_start) / $m8_pitch) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset 3.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $north_start \
  -number_of_straps $north_count

# Vias
# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules, so
# their cuts are spread out.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The SRAMs have their supply on M4 stripes. M5 straps over each macro reach them and the core
# grid's M6 above. The grid's halo stays under the 2 um that the rows keep from a macro, so the
# rails next to a macro still meet the core straps.
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
