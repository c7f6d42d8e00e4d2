# First placement and scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# First placement
# The pins are fixed at the floorplan, so the flow skips its placement without pins. This one
# places the cells without timing, only so that the chains can follow their locations.
global_placement -density $::env(PLACE_DENSITY)

# Clock tree of a clock pin
# Traced back through buffers, inverters and clock gates to the controller or clock mux at the
# root. A chain that passes from one root to another needs a lockup latch.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]] && [$net getFirstOutput] eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set name [$inst getName]
    foreach root {u_occ_mclk u_occ_lclk u_cfg_clock_mux} {
      if {[string match "$root.*" $name]} {
        return $root
      }
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return $name
    }
  }
  return deep
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan elements
# A swapped flop shifts through SI, and a flop with a reset through input B1 of its mux.
set elements {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set shift_in [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master_name]} {
    set mux [[[$inst findITerm D] getNet] getFirstOutput]
    if {$mux eq "NULL" || ![string match scan_mux_* [[$mux getInst] getName]]} {
      continue
    }
    set shift_in [[$mux getInst] findITerm B1]
  } else {
    continue
  }
  lassign [center $inst] x y
  lappend elements [list $inst $shift_in [clock_root [$inst findITerm CLK]] $x $y]
}

# Order
# Each clock tree in turn, in a serpentine over bands of 10 um, so that neighbours in a chain
# are neighbours on the die and the chains change tree as seldom as possible.
set band [expr {10 * $dbu}]
set ordered {}
foreach root [lsort -unique [lmap element $elements {lindex $element 2}]] {
  set keyed {}
  foreach element $elements {
    if {[lindex $element 2] ne $root} {
      continue
    }
    lassign $element inst shift_in tree x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $element]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
}

# Chains of equal length
set chains $::env(BIME_SCAN_CHAINS)
set total [llength $ordered]
set latches 0
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock_root"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set previous "NULL"
  set position 0
  foreach element [lrange $ordered $first $last] {
    lassign $element inst shift_in tree x y
    if {$previous eq "NULL"} {
      $shift_in connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
      lassign $previous previous_inst previous_in previous_tree previous_x previous_y
      set data [[$previous_inst findITerm QN] getNet]
      if {$previous_tree ne $tree} {
        # Lockup latch
        # Transparent while the launching clock is low, so the next tree captures the bit half
        # a shift period later, whatever the skew between the two trees.
        regexp {(_ASAP7_75t_.+)$} [[$previous_inst getMaster] getName] -> flavour
        set latch [odb::dbInst_create $block [$db findMaster DLLx1$flavour] scan_lockup_$latches]
        set latched [odb::dbNet_create $block scan_lockup_${latches}_q]
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$latch findITerm D] connect $data
        [$latch findITerm Q] connect $latched
        $latch setLocation [expr {($previous_x + $x) / 2}] [expr {($previous_y + $y) / 2}]
        $latch setPlacementStatus PLACED
        set data $latched
        incr latches
      }
      $shift_in connect $data
    }
    puts $listing "$chain\t$position\t[$inst getName]\t$tree"
    set previous $element
    incr position
  }

  # The last flop drives scan_out in place of the tie cell of the RTL
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect [[[lindex $previous 0] findITerm QN] getNet]
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
}
close $listing

# Buffer trees by location
# A group of loads is split across its longer side into two parts, each with a share of the
# buffers that the group needs at the given fanout, until a group fits one buffer. Each level of
# buffers is grouped again until one buffer drives the rest from the root net.
proc buffer_tree {block root_net loads master prefix fanout} {
  set level 0
  while {[llength $loads] > 1} {
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $fanout} {
        lappend done $group
        continue
      }
      set xs [lmap load $group {lindex [center [$load getInst]] 0}]
      set ys [lmap load $group {lindex [center [$load getInst]] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set keyed [lmap load $group {list [lindex [center [$load getInst]] $axis] $load}]
      set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
      set count [expr {([llength $sorted] + $fanout - 1) / $fanout}]
      set half [expr {round(double([llength $sorted]) * ($count / 2) / $count)}]
      lappend groups [lrange $sorted 0 $half-1] [lrange $sorted $half end]
    }
    set next {}
    set index 0
    foreach group $done {
      set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$index]
      set net [odb::dbNet_create $block ${prefix}_${level}_${index}_net]
      set xs [lmap load $group {lindex [center [$load getInst]] 0}]
      set ys [lmap load $group {lindex [center [$load getInst]] 1}]
      $buffer setLocation [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
        [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
      $buffer setPlacementStatus PLACED
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      [$buffer findITerm Y] connect $net
      lappend next [$buffer findITerm A]
      incr index
    }
    set loads $next
    incr level
  }
  [lindex $loads 0] connect $root_net
}

# scan_en
# A port buffer drives the root net, which keeps the test enables of the clock gates and the
# controllers. The scan enables of the flops, the muxes and their inverter hang on their own
# tree of buffers.
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set scan_en [[$block findBTerm scan_en] getNet]
set scan_loads {}
foreach iterm [$scan_en getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {([string match SDF* [[$inst getMaster] getName]] && $pin eq "SE") || [string match scan_mux_* [$inst getName]] \
    || [$inst getName] eq "scan_en_invert"} {
    lappend scan_loads $iterm
  }
}
buffer_tree $block $scan_en $scan_loads $buffer_master scan_en_tree 32
set scan_en_n [$block findNet scan_en_n]
if {$scan_en_n ne "NULL"} {
  set mux_loads {}
  foreach iterm [$scan_en_n getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend mux_loads $iterm
    }
  }
  buffer_tree $block $scan_en_n $mux_loads $buffer_master scan_en_n_tree 32
}

# Port buffers on the mode pins
# The flow's port buffering passes over inputs under case analysis, so scan_en and test_mode get
# theirs here.
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $buffer_master ${port}_port_buffer]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}

# Hand-built cells stay as built, on the supply nets of the grid's rules
set_dont_touch [get_cells -quiet {scan_en_tree_* scan_en_n_tree_* scan_en_port_buffer test_mode_port_buffer}]
global_connect

puts "scan_stitch: $total elements in $chains chains of [expr {$total / $chains}] to\
  [expr {($total + $chains - 1) / $chains}], $latches lockup latches"
