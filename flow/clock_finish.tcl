# Port buffers, port budgets and repair after the tree

source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Port buffers
# Every signal input keeps a buffer of its own between the pin and the logic. Repairs took
# the buffer of a port now and then, so a port that has lost it gets a new one beside the pin,
# and every port buffer is kept from the repairs that follow.
set port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set core [$block getCoreArea]
set new_port_buffers 0
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {mclk lclk cfg_clk scan_clk}} {
    continue
  }
  set loads [$net getITerms]
  if {[$bterm getIoType] ne "INPUT" || [llength $loads] == 0} {
    foreach iterm $loads {
      if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
        lappend port_buffers [$iterm getInst]
      }
    }
    continue
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend port_buffers [[lindex $loads 0] getInst]
    continue
  }
  set name port_buffer_[incr new_port_buffers]
  set buffer [odb::dbInst_create $block $port_buffer_master $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  puts "clock_finish: [$bterm getName] had no port buffer, $name added"
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
global_connect
puts "clock_finish: [llength $port_buffers] port buffers kept, $new_port_buffers of them new"

# Port budgets after the tree
# The constraints are read again with the tree built, so that the port delays count from the
# mean register arrival. scan_clk was a clock for the tree alone. scan_en is then left free in
# this flow, so that repair sees the shift paths into the scan inputs and repairs their hold
# at the fast corner.
delete_clock [get_clocks scan_clk]
set ::clock_tree_built 1
source $::env(BIME_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
