# Routed block against the ECO margins, in one mode at one corner

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_spef $::env(FLOW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Slack and electrical limits
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLOW_CORNER)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set capacitances [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]

# Hold at the SRAM inputs, clock pins left out, against the project's margin for pins whose
# timing view is typical only (the plan's clocking section) on top of the ECO's hold margin
set sram_hold 1e9
set sram_pins 0
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  if {[get_property $pin name] in {clk wclk rclk}} {
    continue
  }
  incr sram_pins
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack ne "INF" && $slack < $sram_hold} {
    set sram_hold $slack
  }
}
if {$sram_pins < 1000 || $sram_hold == 1e9} {
  puts "FAIL eco $mode $corner: $sram_pins SRAM input pins found, none with a hold check"
  exit 1
}
set sram_margin [expr {$::env(FLOW_ECO_HOLD_MARGIN) + $::env(FLOW_ECO_SRAM_HOLD_MARGIN)}]

set misses {}
if {$setup < $::env(FLOW_ECO_SETUP_MARGIN)} {
  lappend misses setup
}
if {$hold < $::env(FLOW_ECO_HOLD_MARGIN)} {
  lappend misses hold
}
if {$sram_hold < $sram_margin} {
  lappend misses sram_hold
}
if {$slews + $capacitances + $fanouts > 0} {
  lappend misses electrical
}
if {[llength $misses] == 0} {
  set verdict PASS
} else {
  set verdict MISS
}
puts [format "%s eco %s %s: setup %+.1f ps, hold %+.1f ps, SRAM hold %+.1f ps, %d slew, %d capacitance, %d fanout (margins setup %s, hold %s, SRAM hold %s ps)%s" \
  $verdict $mode $corner $setup $hold $sram_hold $slews $capacitances $fanouts \
  $::env(FLOW_ECO_SETUP_MARGIN) $::env(FLOW_ECO_HOLD_MARGIN) $sram_margin \
  [expr {[llength $misses] ? " to repair: [join $misses {, }]" : ""}]]

# Endpoints under the hold margin, for the run record
if {"hold" in $misses || "sram_hold" in $misses} {
  report_checks -path_delay min -group_path_count 10 -format end -slack_max $::env(FLOW_ECO_HOLD_MARGIN)
}
if {"setup" in $misses} {
  report_checks -path_delay max -group_path_count 10 -format end -slack_max $::env(FLOW_ECO_SETUP_MARGIN)
}
