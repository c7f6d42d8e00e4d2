# Hold slack at the SRAM input pins in one mode at one corner, against the project's margin for
# pins whose timing view is typical only (the plan's clocking section)

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set margin 10.0

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

# Data and address inputs of every SRAM, clock pins left out
set pins {}
foreach macro [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin name] ni {clk wclk rclk}} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] < 1000} {
  puts "MISS sram hold $mode $corner: only [llength $pins] SRAM input pins found"
  exit 1
}

set worst 1e9
set worst_pin ""
set timed 0
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} {
    continue
  }
  incr timed
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$timed < [llength $pins] / 2} {
  puts "MISS sram hold $mode $corner: only $timed of [llength $pins] SRAM input pins have a hold check"
  exit 1
}
set verdict [expr {$worst >= $margin ? "PASS" : "MISS"}]
puts [format "%s sram hold %s %s: worst %.1f ps at %s (margin %.0f ps), %d of %d pins timed" \
  $verdict $mode $corner $worst $worst_pin $margin $timed [llength $pins]]
if {$verdict ne "PASS"} {
  exit 1
}
