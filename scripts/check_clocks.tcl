# Skew and insertion delay of mclk and lclk in one mode at one corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set skew_limit 80.0
set insertion_limit 350.0

# The project keeps 20 ps of insertion and 10 ps of skew in hand at SS, so that an ECO or a
# derived outline does not reopen the tree
set margins {SS {20.0 10.0}}

# Insertion budget at SS by segment along the latest register's path and the latest SRAM's
# (the plan's clock section)
set budget {mclk {controller 75 trunk 40 taps 135 leaf 80 sram 215} lclk {controller 70 trunk 40 taps 70 leaf 60 sram 130}}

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
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_tns

# Sinks of each clock
# Register clock pins behind the controller, and the SRAM clock pins of the clock's side
# (the dirty buffer's write clock is lclk, every other SRAM clock pin is mclk). The
# controllers' own flops sit ahead of their gates and are no sinks of the tree. The timer
# counts some SRAM clock pins among the registers, so the SRAMs are left out of that list
# and taken from the macros alone.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match u_occ_* $name] || [string match *u_macro $name] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  foreach macro [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $macro] {
      set name [get_property $pin name]
      if {$name ni {clk wclk rclk}} {
        continue
      }
      set side [expr {$name eq "wclk" ? "lclk" : "mclk"}]
      if {$side eq $clock} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Arrival at the clock pin
# The constraints' driving cell adds its own delay (about 19 ps at SS) ahead of the pin, which
# the timer reports on the pin's wire. Insertion is counted from the input of the first cell
# behind the pin, so that delay and the pin's few microns of wire are left out.
proc pin_arrival {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts "MISS $clock: no cell behind the clock pin"
    exit 1
  }
  return [tcl::mathfunc::min {*}$arrivals]
}


# Segments of a sink's clock path
# The path is walked back from the sink through the leaf tree's buffers and clock gates to the
# first cell of the top of the tree (a tap, node, root, trunk or SRAM buffer, or the controller's
# mux). Arrivals are then taken at the outputs of the controller's mux, the root and the last top
# cell.
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_pins -of_objects $net -filter "direction == output"]
}

# Returns the first top cell behind a sink and the tap-level cell of its path: a tap, or the
# clock gate nearest the top where the gate hangs on a node itself
proc top_cell {sink} {
  set pin $sink
  set gate ""
  for {set step 0} {$step < 40} {incr step} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[regexp {^(clock_(tap|node|root|trunk)_|sram_clock_|u_occ_)} $name]} {
      return [list $cell [expr {[string match clock_tap_* $name] || $gate eq "" ? $cell : $gate}]]
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate $cell
    }
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input name] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return {}
    }
    set pin $next
  }
  return {}
}

proc output_arrival {cell} {
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  get_property $pin arrival_max_rise
}

proc segments {clock sink reference} {
  set mux [get_cells u_occ_${clock}.u_out_mux.u_mux]
  set root [get_cells -quiet clock_root_$clock]
  lassign [top_cell $sink] top tap
  if {$mux eq "" || $root eq "" || $top eq ""} {
    return {}
  }
  set at_mux [output_arrival $mux]
  set at_root [output_arrival $root]
  set at_tap [output_arrival $tap]
  set at_sink [get_property $sink arrival_max_rise]
  if {[string match sram_clock_* [get_full_name $top]]} {
    return [list controller [expr {$at_mux - $reference}] sram [expr {$at_sink - $at_mux}]]
  }
  return [list controller [expr {$at_mux - $reference}] trunk [expr {$at_root - $at_mux}] \
    taps [expr {$at_tap - $at_root}] leaf [expr {$at_sink - $at_tap}]]
}

# Figures
set failed 0
set table [open $::env(CLOCK_TABLE) a]
foreach clock {mclk lclk} {
  set register_arrivals {}
  set sram_arrivals {}
  set latest_register ""
  set latest_sram ""
  foreach pin [clock_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *u_macro* [get_full_name $pin]]} {
      if {![llength $sram_arrivals] || $arrival > [tcl::mathfunc::max {*}$sram_arrivals]} {
        set latest_sram $pin
      }
      lappend sram_arrivals $arrival
    } else {
      if {![llength $register_arrivals] || $arrival > [tcl::mathfunc::max {*}$register_arrivals]} {
        set latest_register $pin
      }
      lappend register_arrivals $arrival
    }
  }
  if {![llength $register_arrivals]} {
    puts "MISS $clock $mode $corner: no register is clocked"
    incr failed
    continue
  }
  set reference [pin_arrival $clock]
  set all [concat $register_arrivals $sram_arrivals]
  set insertion [expr {[tcl::mathfunc::max {*}$all] - $reference}]
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $reference}]
  set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
  if {[llength $sram_arrivals]} {
    set sram_advance [expr {$register_mean + $reference - [tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]
  } else {
    set sram_advance 0.0
  }
  set verdict pass
  if {$skew > $skew_limit || $insertion > $insertion_limit} {
    set verdict miss
    incr failed
  } elseif {[dict exists $margins $corner]} {
    lassign [dict get $margins $corner] insertion_margin skew_margin
    if {$skew > $skew_limit - $skew_margin || $insertion > $insertion_limit - $insertion_margin} {
      set verdict margin
      incr failed
    }
  }

  # Segments against the budget
  set parts [segments $clock $latest_register $reference]
  if {$latest_sram ne ""} {
    lappend parts {*}[lrange [segments $clock $latest_sram $reference] 2 end]
  }
  if {[llength $parts] < 10} {
    puts "MISS $clock $mode $corner: the path to the latest sink could not be split into segments"
    incr failed
  }
  set line "SEGMENTS $clock $mode $corner (ps, measured / budget at SS):"
  foreach {segment value} $parts {
    append line [format " %s %.1f / %s," $segment $value [dict get $budget $clock $segment]]
  }
  puts [string trimright $line ,]
  puts "LATEST $clock $mode $corner: [get_full_name $latest_register] behind [get_full_name [lindex [top_cell $latest_register] 1]]"
  set row [format "%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $clock $mode $corner \
    [llength $register_arrivals] [llength $sram_arrivals] $insertion $skew $register_skew \
    $register_mean $sram_advance $reference]
  foreach segment {controller trunk taps leaf sram} {
    append row [expr {[dict exists $parts $segment] ? [format ",%.1f" [dict get $parts $segment]] : ","}]
  }
  append row ",$verdict"
  puts $table $row
  puts [format "%s %s %s %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), registers %.1f ps, SRAMs %.1f ps early" \
    [expr {$verdict eq "pass" ? "PASS" : "MISS"}] $clock $mode $corner $insertion $insertion_limit $skew $skew_limit \
    $register_skew $sram_advance]
}
close $table

if {$failed} {
  exit 1
}
