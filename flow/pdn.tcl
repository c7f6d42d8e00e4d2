# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, straps on M5 and M6, M7 straps that join M6 to M8 (M6 and M8 both run
# horizontally), and the supply-only M8 and M9 meshes, whose M9 shapes are the pins.
# Every layer from M5 up has about 0.4 ohm a square, so a mesh's resistance follows the share
# of the layer that its net covers. Run 012 dropped 2.6% (VDD) and 2.9% (VSS) with M8 and M9
# straps covering 8% of their layer per net; M8 and M9 carry no signals, so they now cover 25%
# of it per net, and the M7 straps are twice as dense.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16

# M9 mesh
# A VSS and a VDD strap every 8 um, 2 um wide (the widest M9 shape). The bump array is centred
# on the die, with VDD bumps at x = centre - 130 + 40i and VSS bumps 20 um east of them. The
# 20 um is an odd number of half pitches, so each bump's pad is centred on a strap of its own
# net. The offset places the first strap, VSS, 4 um west of a VDD strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_centre [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
# The first pair starts within 8 um of the core edge, and at 1 um or more so that its 2 um strap
# stays inside the core. A fixed 8 um more, as before, dropped the pair under the west column of
# VDD bumps on the frozen outline (run 038).
set m9_offset [expr {fmod($die_centre - 130.0 - 4.0 - $core_lx, 8.0)}]
if {$m9_offset < 1.0} {
  set m9_offset [expr {$m9_offset + 8.0}]
}
set m9_offset [expr {round($m9_offset * $dbu) / double($dbu)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset $m9_offset

# M8 mesh
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.6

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
