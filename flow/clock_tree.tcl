# Top of the mclk and lclk trees: trunk, H-tree nodes, taps and SRAM branches
#
# Each tree starts at its controller's output mux, which sits at the clock pin. A trunk of
# buffers runs from there to the root node over the middle of the clock's sinks. The root feeds
# four quadrant nodes, and each quadrant four taps (mclk), or the root feeds four taps (lclk).
# Every tap drives the leaf tree that the tree builder makes over the sinks of its region, and
# the SRAM clock pins hang on SRAM buffers beside each macro pair, fed from the level above the
# taps, so that they come a leaf tree's delay ahead of the registers. Trunk and node nets are
# clock nets that reach no sink, so the router keeps them on the clock layers, and they get
# double width and spacing.

# The flow sources this inside a procedure, so what the procedures below share is global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::tree_block $block
set ::tree_dbu $dbu
set ::tree_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set sram_master [$db findMaster $::env(BIME_SRAM_CLOCK_BUFFER)]
set ::tree_step 60.0

proc center_of {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves a point out of the macros, their halo and the controller fences, along x first
set ::tree_blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round(1.5 * $dbu)}]
    lappend ::tree_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::tree_blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::tree_core [$block getCoreArea]

proc free_point {x y} {
  set core $::tree_core
  set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 4000)}]
  set y [expr {min(max($y, [$core yMin] + 500), [$core yMax] - 1000)}]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $::tree_blocked {
      lassign $box lx ly ux uy
      if {$x < $lx || $x > $ux || $y < $ly || $y > $uy} {
        continue
      }
      set options [list [list [expr {abs($x - $lx)}] [expr {$lx - 2000}] $y] \
        [list [expr {abs($ux - $x)}] [expr {$ux + 200}] $y] \
        [list [expr {abs($y - $ly)}] $x [expr {$ly - 500}]] \
        [list [expr {abs($uy - $y)}] $x [expr {$uy + 200}]]]
      lassign [lindex [lsort -real -index 0 $options] 0] cost x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  list [expr {round($x)}] [expr {round($y)}]
}

proc new_buffer {name master x y} {
  set block $::tree_block
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc nearest_cell {cells x y} {
  set nearest ""
  set nearest_distance 1e12
  foreach cell $cells {
    lassign [center_of [$cell findITerm Y]] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $cell
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Each load already on a node's net counts 2 ps, so that loads spread over the nodes
proc earliest_cell {candidates x y} {
  set best ""
  set best_time 1e12
  foreach item $candidates {
    lassign $item cell delay reach
    lassign [center_of [$cell findITerm Y]] cell_x cell_y
    set distance [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($::tree_dbu)}]
    set loads [expr {[llength [[[$cell findITerm Y] getNet] getITerms]] - 1}]
    set time [expr {$delay + 0.25 * $distance + 2.0 * $loads}]
    if {$distance <= $reach && $time < $best_time} {
      set best $cell
      set best_time $time
    }
  }
  return $best
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

# Splits weighted points {x y weight item} in two at the weighted median of one axis
proc split_half {points axis} {
  set sorted [lsort -real -index $axis $points]
  set total 0.0
  foreach point $sorted {
    set total [expr {$total + [lindex $point 2]}]
  }
  set sum 0.0
  set index 0
  foreach point $sorted {
    set sum [expr {$sum + [lindex $point 2]}]
    incr index
    if {$sum >= $total / 2} {
      break
    }
  }
  list [lrange $sorted 0 $index-1] [lrange $sorted $index end]
}

# Four groups: two halves in x, each in two halves in y
proc split_four {points} {
  set groups {}
  foreach half [split_half $points 0] {
    lappend groups {*}[split_half $half 1]
  }
  return $groups
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach point $points {
    lassign $point x y weight
    set sum_x [expr {$sum_x + $x * $weight}]
    set sum_y [expr {$sum_y + $y * $weight}]
    set total [expr {$total + $weight}]
  }
  list [expr {$sum_x / $total}] [expr {$sum_y / $total}]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# Buffers from a driver's output to a point, at most trunk_step apart, up first and then across
proc trunk {clock driver x y} {
  set dbu $::tree_dbu
  lassign [center_of [$driver findITerm Y]] from_x from_y
  set length [expr {(abs($x - $from_x) + abs($y - $from_y)) / double($dbu)}]
  set stages [expr {max(1, int(ceil($length / $::tree_step)))}]
  set net [output_net $driver]
  set made {}
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / $stages * $dbu}]
    set rise [expr {abs($y - $from_y)}]
    if {$along <= $rise} {
      set point_x $from_x
      set point_y [expr {$from_y + ($y > $from_y ? $along : -$along)}]
    } else {
      set point_x [expr {$from_x + ($x > $from_x ? 1 : -1) * ($along - $rise)}]
      set point_y $y
    }
    set inst [new_buffer clock_trunk_${clock}_$stage $::tree_master $point_x $point_y]
    [$inst findITerm A] connect $net
    set net [output_net $inst]
    lappend made $inst
  }
  return [list $net $made]
}

# Splits a clock gate into copies of at most gate_group registers, and parts over 80 um across
# into smaller ones, each copy at the middle of its part, so that no gated leaf tree spans more
# than a tap's region. The copies share the gate's enable and test enable.
set ::gate_group 128
set ::gate_span [expr {80 * $dbu}]

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc split_gate {inst} {
  set block $::tree_block
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [center_of $iterm] x y
      lappend loads [list $x $y 1.0 $iterm]
    }
  }
  set work [list $loads]
  set groups {}
  while {[llength $work]} {
    set work [lassign $work group]
    if {[llength $group] > $::gate_group || ([llength $group] > 1 && [span $group] > $::gate_span)} {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      lappend work {*}[split_half $group $axis]
    } else {
      lappend groups $group
    }
  }
  set master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  set copies {}
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $inst
      if {![$inst swapMaster $master]} {
        error "clock_tree: [$inst getName] could not take [$master getName]"
      }
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect [[$inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $net
      }
    }
    lassign [centroid $group] x y
    lassign [free_point $x $y] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend copies $copy
    incr index
  }
  return $copies
}

set ::clock_tap_nets {}
set ::clock_feeders {}
set ::clock_top_cells {}
set ::clock_top_nets {}
set tree_shape $::env(BIME_CLOCK_SHAPE)

foreach clock {mclk lclk} {
  set mux [$block findInst u_occ_${clock}.u_out_mux.u_mux]
  if {$mux eq "NULL"} {
    error "clock_tree: no output mux of the $clock controller"
  }
  set root_net [output_net $mux]

  # Sinks by kind
  # Registers go to the taps. Clock gates sit at tap level, each driving its own leaf tree, so
  # they hang beside the taps, and a gate of a large group gets a stronger cell.
  set points {}
  set gates {}
  set srams {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [center_of $iterm] x y
    if {[$master isBlock]} {
      lappend srams [list $x $y $iterm]
    } elseif {[string match ICG* [$master getName]]} {
      foreach copy [split_gate $inst] {
        lassign [center_of [$copy findITerm GCLK]] x y
        lappend gates [list $x $y [$copy findITerm CLK]]
      }
    } else {
      lappend points [list $x $y 1.0 $iterm]
    }
  }
  if {[llength $points] < 64} {
    error "clock_tree: $clock has only [llength $points] register sinks"
  }

  # Regions of the taps, by recursive splits of the sinks
  set groups [list $points]
  foreach fanout [dict get $tree_shape $clock] {
    set next {}
    foreach group $groups {
      lappend next {*}[split_four $group]
    }
    set groups $next
  }
  set taps {}
  foreach group $groups {
    lappend taps [concat [centroid $group] [list $group]]
  }

  # Node positions from the taps up: each node at the mean of its four children
  set levels [list $taps]
  set children $taps
  while {[llength $children] > 1} {
    set parents {}
    for {set index 0} {$index < [llength $children]} {incr index 4} {
      set four [lrange $children $index $index+3]
      lappend parents [concat [mean_point $four] [list $four]]
    }
    set levels [linsert $levels 0 $parents]
    set children $parents
  }

  # Root node and trunk from the controller
  # The root stands halfway between the controller and the middle of the nodes. The H-tree stays
  # balanced in stages, its wires to the far nodes grow, and the trunk needs one buffer fewer.
  lassign [lindex $levels 0 0] root_x root_y
  lassign [center_of [$mux findITerm Y]] mux_x mux_y
  set root_y [expr {($root_y + $mux_y) / 2}]

  # Controller flops off the clock pin
  # The pin's net then carries only the output mux and the pulse gate, so their input edge
  # stays sharp.
  set port_net [[$block findBTerm $clock] getNet]
  set others {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [$inst getName] ni [list u_occ_${clock}.u_out_mux.u_mux u_occ_${clock}.u_pulse_gate.u_icg]} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    lassign [center_of [lindex $others 0]] x y
    set buffer [new_buffer clock_controller_${clock} [$db findMaster BUFx4f_ASAP7_75t_SL] $x $y]
    [$buffer findITerm A] connect $port_net
    foreach iterm $others {
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    lappend ::clock_top_cells $buffer
    lappend ::clock_top_nets $port_net [output_net $buffer]
  }
  lassign [trunk $clock $mux $root_x $root_y] trunk_net trunk_cells
  set root [new_buffer clock_root_$clock $::tree_master $root_x $root_y]
  [$root findITerm A] connect $trunk_net
  lappend ::clock_top_cells {*}$trunk_cells $root
  lappend ::clock_top_nets $root_net {*}[lmap cell $trunk_cells {output_net $cell}]

  # Nodes and taps below it
  set level_cells [list [list $root]]
  set depth [llength $levels]
  for {set level 1} {$level < $depth} {incr level} {
    set parents [lindex $level_cells end]
    set role [expr {$level == $depth - 1 ? "tap" : "node"}]
    set made {}
    set index 0
    foreach node [lindex $levels $level] {
      set parent [lindex $parents [expr {$index / 4}]]
      lassign $node x y
      set inst [new_buffer clock_${role}_${clock}_${level}_$index $::tree_master $x $y]
      [$inst findITerm A] connect [output_net $parent]
      lappend made $inst
      incr index
    }
    lappend ::clock_top_nets {*}[lmap cell $parents {output_net $cell}]
    lappend ::clock_top_cells {*}$made
    lappend level_cells $made
  }

  # Sinks onto their taps
  set tap_cells [lindex $level_cells end]
  foreach tap $tap_cells node [lindex $levels end] {
    set tap_net [output_net $tap]
    foreach point [lindex $node 2] {
      set iterm [lindex $point 3]
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend ::clock_tap_nets [$tap_net getName]
  }
  set feeders [expr {[llength $level_cells] > 1 ? [lindex $level_cells end-1] : [list [lindex [concat [list $mux] $trunk_cells] end]]}]

  dict set ::clock_feeders $clock [lmap cell $feeders {$cell getName}]

  # Feeders by their estimated arrival: about 30 ps a stage and 0.25 ps a micron of trunk wire.
  # Only the nodes take loads. Gates hung on the trunk or the root in run 028 loaded their nets
  # and made every branch later.
  set candidates {}
  set stage [expr {[llength $trunk_cells] + 2}]
  foreach cell [lrange $level_cells 1 end-1] {
    foreach node $cell {
      lappend candidates [list $node [expr {30.0 * $stage}] 1e9]
    }
    incr stage
  }
  if {[llength $level_cells] == 2} {
    set candidates [list [list $root 30.0 1e9]]
  }

  # Gate feeders
  # Clock gates are grouped by place, at most eight to a group and none wider than 50 um. Each
  # group gets a feeder buffer of its own on the node that reaches it first, so that a node
  # drives a few strong loads and every gate sees a short wire.
  set groups [list [lmap gate $gates {list [lindex $gate 0] [lindex $gate 1] 1.0 [lindex $gate 2]}]]
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    if {![llength $group]} {
      continue
    }
    set xs [lmap member $group {lindex $member 0}]
    set ys [lmap member $group {lindex $member 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 8 || $width + $height > 50 * $dbu} {
      lappend groups {*}[split_half $group [expr {$width >= $height ? 0 : 1}]]
    } else {
      lappend done $group
    }
  }
  # Gate nodes
  # Groups that no node reaches within BIME_GATE_NODE_REACH get nodes of their own on the root,
  # one for each cluster of them no wider than 100 um. Hung on a node up to 150 um away, their
  # feeder wires loaded that node's net and ended 10 to 20 ps later after routing than the
  # estimate, and set the insertion delay.
  set reach [expr {$::env(BIME_GATE_NODE_REACH) * $dbu}]
  set drivers {}
  set near {}
  set far {}
  foreach group $done {
    lassign [centroid $group] x y
    set nearest 1e12
    foreach item $candidates {
      lassign [center_of [[lindex $item 0] findITerm Y]] node_x node_y
      set nearest [expr {min($nearest, abs($node_x - $x) + abs($node_y - $y))}]
    }
    if {[llength $level_cells] > 2 && $nearest > $reach} {
      lappend far [list $x $y 1.0 $group]
    } else {
      lappend near $group
      lappend drivers [earliest_cell $candidates $x $y]
    }
  }
  set clusters {}
  set work [expr {[llength $far] ? [list $far] : {}}]
  while {[llength $work]} {
    set work [lassign $work cluster]
    if {[llength $cluster] > 1 && [span $cluster] > 100 * $dbu} {
      set xs [lmap point $cluster {lindex $point 0}]
      set ys [lmap point $cluster {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      lappend work {*}[split_half $cluster $axis]
    } else {
      lappend clusters $cluster
    }
  }
  set done $near
  set gate_nodes 0
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    set node [new_buffer clock_node_${clock}_gate_$gate_nodes $::tree_master $x $y]
    [$node findITerm A] connect [output_net $root]
    lappend ::clock_top_cells $node
    lappend ::clock_top_nets [output_net $node]
    foreach point $cluster {
      lappend done [lindex $point 3]
      lappend drivers $node
    }
    incr gate_nodes
  }

  set gate_feeders {}
  set feeder_index 0
  foreach group $done driver $drivers {
    lassign [centroid $group] x y
    set buffer [new_buffer clock_gate_feeder_${clock}_$feeder_index $::tree_master $x $y]
    [$buffer findITerm A] connect [output_net $driver]
    foreach member $group {
      set iterm [lindex $member 3]
      $iterm disconnect
      $iterm connect [output_net $buffer]
    }
    lappend gate_feeders $buffer
    lappend ::clock_top_cells $buffer
    lappend ::clock_top_nets [output_net $buffer]
    incr feeder_index
  }
  dict set ::clock_feeders $clock [concat [lmap item $candidates {[lindex $item 0] getName}] \
    [lmap cell $gate_feeders {$cell getName}]]

  # SRAM buffers: one for each macro pair, in the pair's channel, on the nearest feeder
  set sram_index 0
  while {[llength $srams]} {
    set srams [lassign $srams first]
    lassign $first x y iterm
    set pins [list $iterm]
    set best -1
    set best_distance 1e12
    for {set index 0} {$index < [llength $srams]} {incr index} {
      lassign [lindex $srams $index] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best >= 0 && $best_distance < 40 * $dbu} {
      lassign [lindex $srams $best] other_x other_y other
      lappend pins $other
      set x [expr {($x + $other_x) / 2}]
      set y [expr {($y + $other_y) / 2}]
      set srams [lreplace $srams $best $best]
    }
    set buffer [new_buffer sram_clock_${clock}_$sram_index $sram_master $x $y]
    foreach pin $pins {
      $pin disconnect
      $pin connect [output_net $buffer]
    }
    [$buffer findITerm A] connect [output_net [earliest_cell $candidates $x $y]]
    lappend ::clock_top_cells $buffer
    incr sram_index
  }
  puts [format "clock_tree: %s trunk of %d buffers to (%.1f, %.1f) um, %d taps, %d clock gates, %d gate nodes, %d SRAM buffers" \
    $clock [llength $trunk_cells] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
    [llength $tap_cells] [llength $gates] $gate_nodes $sram_index]
}
