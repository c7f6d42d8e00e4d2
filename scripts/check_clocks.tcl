# Skew and insertion delay of mclk and lclk in one mode at one corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set skew_limit 80.0
set insertion_limit 350.0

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

# Figures
set failed 0
set table [open $::env(CLOCK_TABLE) a]
foreach clock {mclk lclk} {
  set register_arrivals {}
  set sram_arrivals {}
  foreach pin [clock_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match *u_macro* [get_full_name $pin]]} {
      lappend sram_arrivals $arrival
    } else {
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
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - $reference}]
  set register_skew [expr {[tcl::mathfunc::max {*}$register_arrivals] - [tcl::mathfunc::min {*}$register_arrivals]}]
  if {[llength $sram_arrivals]} {
    set sram_advance [expr {$register_mean - [tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}]
  } else {
    set sram_advance 0.0
  }
  set verdict pass
  if {$skew > $skew_limit || $insertion > $insertion_limit} {
    set verdict miss
    incr failed
  }
  set row [format "%s,%s,%s,%d,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%s" $clock $mode $corner \
    [llength $register_arrivals] [llength $sram_arrivals] $insertion $skew $register_skew \
    $register_mean $sram_advance $reference $verdict]
  puts $table $row
  puts [format "%s %s %s %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), registers %.1f ps, SRAMs %.1f ps early" \
    [string toupper $verdict] $clock $mode $corner $insertion $insertion_limit $skew $skew_limit \
    $register_skew $sram_advance]
}
close $table

if {$failed} {
  exit 1
}
