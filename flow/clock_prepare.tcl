# SRAM clock pins off the tree

# The tree builder puts macros on a tree of their own, which it does not balance against the
# registers. The SRAM clock pins are taken off the clock nets here, and clock_finish.tcl hangs
# them back on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set root [[$iterm getNet] getFirstOutput]
    lappend ::sram_clock_pins [list $iterm $root]
    $iterm disconnect
  }
}
puts "clock_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off their nets"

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
