# Port slacks of one mode and corner, flat or through the block's timing model (OpenSTA)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold slack through each port, in ps; INF where no check reaches it
# A port that reaches no cell keeps its input or output delay as a slack against a required
# time of 0, so it counts as unconstrained too.
proc slack_text {value} {
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    return INF
  }
  return [format %.3f $value]
}

proc reaches_cells {port} {
  set net [get_nets -quiet [get_full_name $port]]
  return [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]]}]
}

set table [open $::env(CHECK_SLACKS) w]
puts $table "port\tdirection\tsetup\thold"
set count 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  set setup [slack_text [get_property $object slack_max]]
  set hold [slack_text [get_property $object slack_min]]
  if {($setup ne "INF" || $hold ne "INF") && ![reaches_cells $object]} {
    set setup INF
    set hold INF
  }
  puts $table "$port\t$direction\t$setup\t$hold"
  incr count
}
close $table
puts "check_model: $::env(CHECK_MODE) $count ports"
