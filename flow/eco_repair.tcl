# ECO in one mode on the routed database: repair to the ECO margins, then route what changed

define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_ODB)

# One extraction serves both corners, so each corner reads it, or the fast corner would time hold
# on estimates
read_spef -corner slow $::env(FLOW_SPEF)
read_spef -corner fast $::env(FLOW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_PLATFORM)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set mode $::env(SIGNOFF_MODE)
set block [ord::get_db_block]
puts [format "eco %s before: setup %+.1f ps, hold %+.1f ps" $mode [sta::worst_slack -max] [sta::worst_slack -min]]

# Fill out, incremental routing on
remove_fillers
global_route -start_incremental

# Only new and resized cells may move
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repairs of this mode's misses
set repairs $::env(FLOW_ECO_REPAIRS)
if {"electrical" in $repairs} {
  repair_design
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
# The SRAMs' clock pins get the project's SRAM hold margin on top of the constraints' hold
# uncertainty, which the slack of an SRAM input with and without a pin uncertainty of 0 gives, so
# that the hold repair reaches the margin at the SRAM inputs and the ECO margin elsewhere
if {"sram_hold" in $repairs} {
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
  set sram_clocks [lsearch -all -inline -regexp [lmap pin $sram_clocks {get_full_name $pin}] {/(clk|wclk|rclk)$}]
  set probe [lindex [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input && name =~ wd_in*"] 0]
  set before [get_property $probe slack_min]
  set_clock_uncertainty -hold 0 [get_pins $sram_clocks]
  set uncertainty [expr {[get_property $probe slack_min] - $before}]
  if {[llength $sram_clocks] < 20 || $uncertainty < 0} {
    puts "eco $mode: cannot set the SRAM hold margin ([llength $sram_clocks] clock pins, uncertainty $uncertainty ps)"
    exit 1
  }
  set_clock_uncertainty -hold [expr {$uncertainty + $::env(FLOW_ECO_SRAM_HOLD_MARGIN)}] [get_pins $sram_clocks]
  puts [format "eco %s: hold uncertainty of %d SRAM clock pins %.1f + %s ps" $mode [llength $sram_clocks] \
    $uncertainty $::env(FLOW_ECO_SRAM_HOLD_MARGIN)]
}
if {"hold" in $repairs || "sram_hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
}

# New and resized cells legalised, the rest placed again as before
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Wires of every net on a changed cell go, so that the router connects them again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $mode: [llength $changed] cells added or resized, [dict size $nets] nets to route again"

global_route -end_incremental
set_thread_count $::env(BIME_ROUTE_THREADS)
detailed_route -output_drc $::env(FLOW_ECO_DRC) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(FLOW_ODB)
puts "eco $mode: done"
