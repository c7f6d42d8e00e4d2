# Balance of the branches below the feeders
#
# The tree builder balances each leaf tree on its own, so the taps, the clock gates and the SRAM
# buffers that hang on one level of the H-tree end at different times. Each register branch is
# brought up towards the latest one by delay buffers ahead of its input, and each SRAM branch to the
# register mean less the planned advance. The latest branch sets the insertion delay, so no
# branch is padded past it, and padded branches aim a little lower, since they come out later than
# the latest branch after routing (flow/config.mk).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set advance $::env(BIME_SRAM_CLOCK_ADVANCE)
set tolerance $::env(BIME_CLOCK_BALANCE_TOLERANCE)
set aim_below $::env(BIME_CLOCK_BALANCE_AIM_BELOW)

# Pad cells from the fastest, with their delay at SS as measured in run 042 and again after
# each round. The earlier guesses of 11, 15 and 19 ps were half the real delays, so the first
# round overshot the target by up to 15 ps, and no later round took a pad back.
set pad_cells {BUFx2_ASAP7_75t_SL 22.0 BUFx2_ASAP7_75t_L 26.0 BUFx2_ASAP7_75t_R 33.0}
set faster_cell {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# SRAM buffer cells by Vt, with their delay at SS into a macro pair as routed in run 060
set sram_cells {BUFx8_ASAP7_75t_SL 61.0 BUFx8_ASAP7_75t_L 76.0 BUFx8_ASAP7_75t_R 100.0}
set slower_sram_cell {BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_R}

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival_of {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_max_rise
}

# Register and macro clock pins below a branch cell
proc branch_sinks {inst} {
  set sinks {}
  set queue [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[is_tree_cell $cell]} {
        set output [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
        lappend queue [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc branch_input {inst} {
  $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# A pad of a tap goes behind the tap buffer, where the slew is sharp
# At the tap's input a pad took the slew of the long node net. After routing that slew doubled,
# and the tap pads came out 45 to 56 ps where the tree step had counted 34 (run 042), which set
# the insertion delay. Gate pads stay ahead of the gate, whose enable check they would
# otherwise shorten, and see the short nets of the gate feeders.
proc pad_behind {inst sram} {
  expr {!$sram && ![string match ICG* [[$inst getMaster] getName]]}
}

proc insert_pad {inst sram name cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[pad_behind $inst $sram]} {
    set pin [$inst findITerm Y]
  } else {
    set pin [branch_input $inst]
  }
  set old_net [$pin getNet]

  # The top of the tree is kept from the repairs, and is opened here for the edit alone
  set kept_inst [$inst isDoNotTouch]
  set kept_net [$old_net isDoNotTouch]
  $inst setDoNotTouch 0
  $old_net setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  if {[pad_behind $inst $sram]} {
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $old_net
  } else {
    [$pad findITerm A] connect $old_net
    [$pad findITerm Y] connect $net
  }
  $inst setDoNotTouch $kept_inst
  $old_net setDoNotTouch $kept_net

  set box [$pin getBBox]
  $pad setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $pad setPlacementStatus PLACED
}

set pads {}
foreach clock {mclk lclk} {
  # Branches: every cell that a feeder drives
  set branches {}
  foreach feeder [dict get $::clock_feeders $clock] {
    foreach iterm [[[[$block findInst $feeder] findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![regexp {^clock_(trunk|root|node|gate_feeder)_} [[$iterm getInst] getName]]} {
        set inst [$iterm getInst]
        lappend branches [list $inst [branch_sinks $inst] [string match sram_clock_* [$inst getName]]]
      }
    }
  }

  set target ""
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set latest {}
    set register_sum 0.0
    set register_count 0
    foreach branch $branches {
      lassign $branch inst sinks sram
      set arrivals [lmap sink $sinks {arrival_of $sink}]
      lappend latest [tcl::mathfunc::max {*}$arrivals]
      if {!$sram} {
        set register_sum [expr {$register_sum + [tcl::mathop::+ {*}$arrivals]}]
        incr register_count [llength $arrivals]
      }
    }
    if {$round == 0} {
      foreach branch $branches value $latest {
        puts [format "clock_balance: %s branch %-40s %5d sinks, latest %.1f ps" $clock \
          [[lindex $branch 0] getName] [llength [lindex $branch 1]] $value]
      }
    }
    # The target is the latest branch of 32 registers or more. A smaller gate copy that ends later
    # stays as it is: padding every branch up to it cost 15 ps of insertion after routing (runs
    # 035 and 037, where a copy of 14 registers set the target).
    if {$target eq ""} {
      set target [expr {[tcl::mathfunc::max {*}[lmap branch $branches value $latest {
        expr {[lindex $branch 2] || [llength [lindex $branch 1]] < 32 ? -1e9 : $value}}]] - $aim_below}]
    }
    set sram_target [expr {$register_sum / $register_count - $advance}]

    set added 0
    set swapped 0
    foreach branch $branches value $latest {
      lassign $branch inst sinks sram
      set need [expr {($sram ? $sram_target : $target) - $value}]

      # An SRAM branch may end up to 10 ps past its aim, since the smallest pad is 22 ps and an
      # SRAM left early widens the skew (one SRAM pair was 20 ps ahead of the others in run 045)
      set allowance [expr {$sram ? 10.0 : $tolerance}]

      # A branch past its aim gets its last pad in the next faster Vt
      if {$need < -$allowance} {
        set last ""
        foreach pad $pads {
          if {[lindex $pad 2] eq [$inst getName]} {
            set last [lindex $pad 0]
          }
        }
        if {$last ne ""} {
          set pad_inst [$block findInst $last]
          set cell [[$pad_inst getMaster] getName]
          if {[dict exists $faster_cell $cell]} {
            $pad_inst swapMaster [$db findMaster [dict get $faster_cell $cell]]
            incr swapped
          }
        }
        continue
      }

      set cell ""
      foreach {name delay} $pad_cells {
        if {$need >= $delay - $allowance} {
          set cell $name
        }
      }

      # An early SRAM branch that no pad fits takes its buffer in the next slower Vt, when that
      # brings it nearer its aim. Without it a pair up to 12 ps early kept its place, and in run
      # 060 such a pair became the earliest sink, 7.6 ps ahead of the next.
      set buffer_cell [[$inst getMaster] getName]
      if {$sram && $cell eq "" && [dict exists $slower_sram_cell $buffer_cell]} {
        set slower [dict get $slower_sram_cell $buffer_cell]
        if {$need > ([dict get $sram_cells $slower] - [dict get $sram_cells $buffer_cell]) / 2} {
          set kept [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $inst swapMaster [$db findMaster $slower]
          $inst setDoNotTouch $kept
          incr swapped
          continue
        }
      }
      if {$cell eq "" || $need < $tolerance} {
        continue
      }
      set name clock_pad_${clock}_[llength $pads]
      insert_pad $inst $sram $name $cell
      lappend pads [list $name $cell [$inst getName]]
      incr added
    }
    puts [format "clock_balance: %s round %d, latest register branch %.1f ps, SRAM aim %.1f ps, %d pads added, %d Vt swaps" \
      $clock $round $target $sram_target $added $swapped]
    if {$added == 0 && $swapped == 0} {
      break
    }

    # Measured pad delays for the next round
    estimate_parasitics -placement
    foreach {name delay} $pad_cells {
      set measured {}
      foreach pad $pads {
        set inst [$block findInst [lindex $pad 0]]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $name} {
          continue
        }
        lappend measured [expr {[arrival_of [$inst findITerm Y]] - [arrival_of [$inst findITerm A]]}]
      }
      if {[llength $measured]} {
        dict set pad_cells $name [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
      }
    }
  }
}
# Register port tree
# In shift every flop runs on scan_clk, and the register port's flops then launch from the
# cfg_clk tree into the mclk H-tree and back. Left alone, the cfg_clk tree ends about 120 ps
# before the mclk registers at FF, and those paths missed hold by up to 20 ps after repair in
# run 029. Delay buffers right behind the register port's clock mux bring its tree's mean to
# the mclk register mean. cfg_clk runs at 5 ns against port budgets of 2 ns, so the later tree
# costs nothing in functional mode.
proc register_mean {root_inst} {
  set arrivals [lmap sink [branch_sinks $root_inst] {arrival_of $sink}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set cfg_mux [$block findInst u_cfg_clock_mux.u_mux]
set mclk_root [$block findInst clock_root_mclk]
set cfg_pads 0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set need [expr {[register_mean $mclk_root] - [register_mean $cfg_mux]}]
  puts [format "clock_balance: register port tree %.1f ps ahead of the mclk registers" $need]
  if {$need < 20.0} {
    break
  }
  set output [$cfg_mux findITerm Y]
  set tree_net [$output getNet]
  set name clock_pad_cfg_$cfg_pads
  set pad [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $tree_net
  set box [$output getBBox]
  $pad setLocation [$box xMin] [$box yMin]
  $pad setPlacementStatus PLACED
  lappend pads [list $name BUFx2_ASAP7_75t_R u_cfg_clock_mux.u_mux]
  incr cfg_pads
}

set pad_names {}
foreach pad $pads {
  set inst [$block findInst [lindex $pad 0]]
  if {$inst ne "NULL"} {
    lappend pad_names [$inst getName]
  }
}
if {[llength $pad_names]} {
  set_dont_touch [get_cells $pad_names]
}
puts "clock_balance: [llength $pad_names] pad buffers, delays at SS (ps): $pad_cells"
