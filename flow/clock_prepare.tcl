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
