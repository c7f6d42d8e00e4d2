# Verilog netlists of the routed block, with and without supply pins
# Fill, tap and decap cells carry no logic and are left out of both.

read_db $::env(VIEWS_ODB)
set physical {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST).new
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST).new

foreach file [list $::env(VIEWS_NETLIST) $::env(VIEWS_PG_NETLIST)] {
  set source [open $file.new]
  set out [open $file w]
  puts $out "// $::env(VIEWS_HEADER)"
  fcopy $source $out
  close $source
  close $out
  file delete $file.new
}
puts "views_netlist: $::env(VIEWS_NETLIST) $::env(VIEWS_PG_NETLIST)"
