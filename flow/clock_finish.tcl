# Port buffers, port budgets and repair after the tree

source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Test enables of the clock gates
# In shift scan_en reaches each functional gate's test enable while that gate's clock comes
# through the H-tree, and the gate's hold check there is a clock-gating check that this flow's
# timer does not report in shift, so the repairs never see it. Sign-off found it 4.1 ps short
# at FF on three gate copies (run 038). Every functional gate's test enable therefore gets two
# RVT buffers of its own beside the gate, about 30 ps at FF (29 to 39 ps in run 053). scan_en
# has 6 ns of setup in shift and is held low in the other modes.
set test_enable_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_occ_* $name]} {
    continue
  }
  set pin [$inst findITerm SE]
  set location [$inst getLocation]
  for {set stage 0} {$stage < 2} {incr stage} {
    set buffer_name test_enable_delay_[llength $test_enable_buffers]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    set source [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend test_enable_buffers $buffer_name
  }
}
set_dont_touch [get_cells $test_enable_buffers]
puts "clock_finish: [llength $test_enable_buffers] delay buffers on the clock gates' test enables"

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
