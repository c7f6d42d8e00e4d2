# Verilog netlist of a layout database, for the equivalence check and the netlist runs
# Fill, tap and decap cells carry no logic and are left out.
read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
