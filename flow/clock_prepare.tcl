set block [ord::get_db_block]

# scan_clk
# In functional mode scan_clk is held low and is no clock, so the tree builder would leave
# its wires to the two controllers and the register port's clock mux unbuffered. It is made a
# clock for the tree alone, and the constraints are read again after the tree.
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Clock gates and controller cells on the clock path
# The RTL wrappers give the clock gates, and each controller's OR and output mux, as the smallest
# RVT cells. In run 008 the controller took about 55 ps more in capture than the functional path
# at SS, and the latest registers of run 013 sat behind a functional gate that took 39 ps. Each is
# swapped here, ahead of the tree, for an SLVT cell of the same function and pins with more drive.
# The scan-clock gates and the select inverters stay, being off the fast path.
set swaps {
  ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_SL
  OR2x2_ASAP7_75t_R OR2x4_ASAP7_75t_SL
  AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *.u_scan_gate.* $name]} {
    continue
  }
  if {![regexp {\.u_(icg|or|mux)$} $name]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![dict exists $swaps $master_name]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $swaps $master_name]]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    error "clock_prepare: $name could not take [dict get $swaps $master_name]"
  }
  incr swapped
}
if {$swapped == 0} {
  error "clock_prepare: no clock gate or controller cell found to swap"
}
puts "clock_prepare: $swapped clock gates and controller cells swapped to SLVT"

# Top of the trees
source [file join [file dirname [info script]] clock_tree.tcl]

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [lsort -unique $::clock_top_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [lmap cell $::clock_top_cells {$cell getName}]]
set_dont_touch [get_nets [lmap net [lsort -unique $::clock_top_nets] {$net getName}]]
puts "clock_prepare: [llength $::clock_top_cells] top cells and [llength [lsort -unique $::clock_top_nets]] trunk and node nets kept"

# Nets for the tree builder
# Leaf trees are built on the taps and behind every clock gate. The register port's clock mux
# and the scan_clk wires to the controllers get trees of their own.
set leaf_nets $::clock_tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[[$block findInst u_cfg_clock_mux.u_mux] findITerm Y] getNet] getName]
lappend leaf_nets [[[$block findBTerm scan_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets}"
puts "clock_prepare: the tree builder takes [llength $leaf_nets] nets"
