# Controller inputs, SRAM clocks, trunk rule, port buffers, port budgets and repair after the tree

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Buffers and inverters below a clock root, each net with its polarity
proc tree_nets {root_net} {
  set found {}
  set queue [list [list $root_net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lappend found $item
    lassign $item net parity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_tree_cell $inst]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend queue [list $next [expr {$parity ^ [string match *INV* [[$inst getMaster] getName]]}]]
      }
    }
  }
  return $found
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# Controller inputs on the root buffer
# The tree builder takes the controllers' own flops, gates and output mux for sinks of the
# clock pin and balances them against the whole tree, with a chain of about 100 ps of
# buffers ahead of the mux. The chain is taken out, and every cell of the controller hangs on
# the root buffer that the pin drives.
foreach port {mclk lclk} {
  set port_net [[$block findBTerm $port] getNet]
  set root ""
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$root eq "" && [is_tree_cell [$iterm getInst]]} {
      set root [$iterm getInst]
    } else {
      lappend sinks $iterm
    }
  }
  if {$root eq ""} {
    continue
  }
  set root_net [[$root findITerm Y] getNet]
  set chain {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_tree_cell $inst]} {
        lappend chain $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
  }
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  puts "clock_finish: [$root getName] drives [llength $sinks] controller pins of $port, [llength $chain] buffers taken out"

  # A controller far from its pin gets a buffer of its own beside it. The placer put the lclk
  # controller 220 um from its pin, near the test pins, and the unbuffered wire gave its flops
  # a clock slew of 155 ps at TT (run 016).
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  lassign [pin_center [$root findITerm Y]] root_x root_y
  set distance [expr {(abs($centre_x - $root_x) + abs($centre_y - $root_y)) / double($dbu)}]
  if {$distance > 150} {
    set name controller_clock_buffer_$port
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_SL] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock_finish: %s is %.0f um from the %s controller, %s added beside it" \
      [$root getName] $distance $port $name]
  }
}

estimate_parasitics -placement
report_wns

# Mean register clock arrival of each clock, at the slow corner
set register_mean {}
foreach clock {mclk lclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  dict set register_mean $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# SRAM clock buffers
# Each SRAM clock pin gets a buffer of its own beside the pin. The buffer's input goes on the
# net of its own tree, of the root's polarity and within 60 um (120 um where none is near
# enough in time), whose arrival brings the SRAM pin nearest the register mean less the
# advance. Wire and buffer delay are guessed at first and then measured, over three rounds.
set advance $::env(BIME_SRAM_CLOCK_ADVANCE)
set near 60.0
set far 120.0
set buffer_master [$db findMaster BUFx8_ASAP7_75t_SL]
set buffer_width [$buffer_master getWidth]
set srams {}
set index 0
foreach item $::sram_clock_pins {
  lassign $item sram_pin root_pin
  set clock [expr {[string match *lclk* [[$root_pin getInst] getName]] ? "lclk" : "mclk"}]
  set name sram_clock_buffer_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $sram_pin connect $net
  lassign [pin_center $sram_pin] x y
  set macro [[$sram_pin getInst] getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - $buffer_width - 2 * $dbu}]
  } else {
    set x [expr {[$macro xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend srams [dict create pin $sram_pin buffer $buffer root $root_pin clock $clock \
    target [expr {[dict get $register_mean $clock] - $advance}] delay 25.0 per_um 0.3]
  incr index
}

for {set round 0} {$round < 3} {incr round} {
  set chosen {}
  foreach sram $srams {
    set input [[dict get $sram buffer] findITerm A]
    lassign [pin_center $input] buffer_x buffer_y
    set best ""
    set best_cost 1e9
    foreach reach [list $near $far] {
      foreach candidate [tree_nets [[dict get $sram root] getNet]] {
        lassign $candidate net parity
        if {$parity || [string match sram_clock_buffer_* [$net getName]]} {
          continue
        }
        set driver [$net getFirstOutput]
        lassign [pin_center $driver] x y
        set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
        if {$distance > $reach} {
          continue
        }
        set guess [expr {[arrival $driver] + [dict get $sram per_um] * $distance + [dict get $sram delay]}]
        set cost [expr {abs($guess - [dict get $sram target])}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
          set best_distance $distance
        }
      }
      if {$best_cost < 10} {
        break
      }
    }
    if {$best eq ""} {
      set best [[dict get $sram root] getNet]
      set best_distance 0
    }
    if {$round > 0 && abs([arrival [dict get $sram pin]] - [dict get $sram target]) <= 10} {
      lassign [pin_center [[$input getNet] getFirstOutput]] x y
      lappend chosen [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
      continue
    }
    $input disconnect
    $input connect $best
    lappend chosen $best_distance
  }
  estimate_parasitics -placement

  # Measured wire and buffer delay for the next round
  set measured {}
  foreach sram $srams distance $chosen {
    set input [[dict get $sram buffer] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    set at_input [arrival $input]
    set wire [expr {$at_input - [arrival $driver]}]
    if {$distance > 5} {
      dict set sram per_um [expr {max(0.0, $wire / $distance)}]
    }
    dict set sram delay [expr {[arrival [dict get $sram pin]] - $at_input}]
    lappend measured $sram
  }
  set srams $measured
}

foreach sram $srams {
  set pin [dict get $sram pin]
  set clock [dict get $sram clock]
  set at [arrival $pin]
  puts [format "clock_finish: %-40s %s %7.1f ps, %+6.1f ps from the register mean" \
    [pin_name $pin] $clock $at [expr {$at - [dict get $register_mean $clock]}]]
}
set_dont_touch [get_cells sram_clock_buffer_*]
global_connect

# Trunk rule
# Clock nets that drive only tree cells get double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
foreach root_pin [lsort -unique [lmap item $::sram_clock_pins {lindex $item 1}]] {
  foreach candidate [tree_nets [$root_pin getNet]] {
    set net [lindex $candidate 0]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![is_tree_cell [$iterm getInst]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock_finish: $trunks trunk nets with double width and spacing"

# Port budgets after the tree
# The constraints are read again with the tree built, so that the port delays count from the
# mean register arrival. scan_clk was a clock for the tree alone. scan_en is then left free in
# this flow, so that repair sees the shift paths into the scan inputs and repairs their hold
# at the fast corner.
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

delete_clock [get_clocks scan_clk]
set ::clock_tree_built 1
source $::env(BIME_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
