# Hold repair in one test mode, on the database after the clock tree

# The flow times the functional mode. In shift every register runs on scan_clk, so the
# crossings between cfg_clk, mclk and lclk become paths of one clock with a hold check, and in
# capture the cfg_clk registers run on scan_clk beside the fast clocks. Each test mode gets
# a hold repair of its own here, with its own constraints, ahead of global routing.
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_ODB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Test inputs in shift
# The scan inputs' paths are long port paths, and extraction took up to 31 ps more off their hold
# than the flow's estimate: run 012 missed hold by 15.8 ps at FF on scan_in[7] after a repair to
# the 15 ps margin. Here the test inputs arrive 70 ps earlier than the constraints say, so that
# their repair keeps that much more margin. 40 ps left scan_en 7 ps short at TT on a clock gate's
# test enable in run 029, where the gate sits behind the H-tree and its feeder.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set_input_delay {*}[at_mean_arrival scan_clk] -min -70 [concat [get_ports scan_in*] [get_ports scan_en]]
}

# Register port in shift
# In shift the register port's flops launch from the cfg_clk tree and capture behind the mclk
# H-tree, and back. The estimate before routing puts the mclk tree about 30 ps earlier than
# extraction does, and 56 such paths missed hold by up to 11.7 ps at FF in run 035 after a repair
# to 15 ps. Their clock pins get 30 ps more hold uncertainty here, for this repair only.
if {$::env(SIGNOFF_MODE) eq "shift"} {
  set_clock_uncertainty -hold 40 [get_pins u_regs.*/CLK]
}
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

puts "mode $::env(SIGNOFF_MODE) before: hold [format %.1f [sta::worst_slack -min]] ps"
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# New hold cells kept
# The functional repairs later see these cells on paths that have no hold check in func, and
# took some out again, so every cell that this repair added is kept from them.
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "mode $::env(SIGNOFF_MODE): $kept new cells kept"
detailed_placement
check_placement
global_connect
puts "mode $::env(SIGNOFF_MODE) after: hold [format %.1f [sta::worst_slack -min]] ps"

write_db $::env(FLOW_ODB)
