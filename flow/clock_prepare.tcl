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

# Clock wire estimate
# The platform estimates clock wires at 51 ohm per um, the lowest layers' figure. The trunks
# route on M6 and M7 and the leaf nets mostly on M3 to M5, so the tree is built against M5's
# resistance and capacitance. Against the platform's figure the builder added buffer levels:
# run 008 had eight below each controller and an mclk insertion of 405 ps in capture at SS.
set_wire_rc -clock -layer M5

# Controller cells on the clock path
# In capture the clock passes each controller's pulse gate, OR and output mux, which the RTL
# wrappers give as the smallest RVT cells; with them the controller took about 55 ps more than
# the functional path at SS (run 008). They are swapped here for SLVT cells of the same function
# and pins with more drive. The scan-clock gate and the select inverter are off the fast path.
set occ_swaps {
  u_pulse_gate.u_icg ICGx2_ASAP7_75t_SL
  u_test_or.u_or OR2x4_ASAP7_75t_SL
  u_out_mux.u_mux AO22x2_ASAP7_75t_SL
}
set swapped 0
foreach occ {u_occ_mclk u_occ_lclk} {
  foreach {cell master_name} $occ_swaps {
    set inst [$block findInst $occ.$cell]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "clock_prepare: $occ.$cell or $master_name not found"
    }
    if {![$inst swapMaster $master]} {
      error "clock_prepare: $occ.$cell could not take $master_name"
    }
    incr swapped
  }
}
puts "clock_prepare: $swapped controller cells on the clock path swapped to SLVT"
