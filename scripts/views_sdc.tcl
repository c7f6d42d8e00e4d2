# Constraints of one mode as the routed block sees them at one corner (OpenSTA)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(VIEWS_WRITTEN)

# Arrivals at the reference pins
# The port budgets count from the clock's arrival at one register near the mean. Each pin's
# early and late arrival of its clock, for a rising and a falling pin, stands in a table from
# which the budgets become plain numbers.
set written [open $::env(VIEWS_WRITTEN)]
set references {}
foreach line [split [read $written] "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references "$pin $clock" 1
  }
}
close $written

set table [open $::env(VIEWS_ARRIVALS) w]
puts $table "pin clock rise_early rise_late fall_early fall_late"
foreach key [dict keys $references] {
  lassign $key pin clock
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  set times {rise - - fall - -}
  foreach line [split $text "\n"] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      set times [list rise $rise_early $rise_late fall $fall_early $fall_late]
    }
  }
  set numbers [lmap value [lrange $times 1 2] {expr {$value eq "---" ? "-" : $value}}]
  lappend numbers {*}[lmap value [lrange $times 4 5] {expr {$value eq "---" ? "-" : $value}}]
  puts $table "$pin $clock [join $numbers { }]"
}
close $table
puts "views_sdc: mode $::env(VIEWS_MODE), [dict size $references] reference pins"
