# Pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set keepout $::env(BIME_KEEPOUT)

proc ports_like {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc macro_boxes {block master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
    }
  }
  return [lsort -dictionary -index 0 $boxes]
}

# Spreads pins evenly over the stretches of one edge, alternating between the layers, and leaves
# out the place of a clock pin. place_pin takes each pin to the nearest free track.
proc spread_pins {names layers edge stretches {skip {}}} {
  set block [ord::get_db_block]
  set top [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set free {}
  foreach stretch $stretches {
    lassign $stretch from to
    if {[llength $skip] && [lindex $skip 0] > $from && [lindex $skip 1] < $to} {
      lappend free [list $from [lindex $skip 0]] [list [lindex $skip 1] $to]
    } else {
      lappend free $stretch
    }
  }
  set length 0.0
  foreach stretch $free {
    set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set step [expr {$length / [llength $names]}]
  set along [expr {$step / 2}]
  set index 0
  foreach name $names {
    foreach stretch $free {
      lassign $stretch from to
      if {$along < $to - $from} {
        break
      }
      set along [expr {$along - ($to - $from)}]
    }
    set place [expr {$from + $along}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south {set location [list $place 0]}
      north {set location [list $place $top]}
      west {set location [list 0 $place]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
    incr index
  }
}

# Clock pins, at the middle of their edges
set middle [expr {$die_ux / 2}]
place_pin -pin_name mclk -layer M7 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name lclk -layer M7 -location [list $middle $die_uy] -force_to_die_boundary
set clock_gap [list [expr {$middle - 1.0}] [expr {$middle + 1.0}]]

# Memory controller, south edge
# Each page buffer pair gets the mc_rd_data and mc_wr_data bits of its two pages below it,
# the west page's bits on the west half. The control and address pins take the stretches
# west and east of the row, clear of the keep-out.
set pages [macro_boxes $block fakeram_256x64]
foreach {west east} $pages {
  set names {}
  foreach page [list $west $east] {
    regexp {u_page(\d+)} [lindex $page 0] -> number
    for {set bit [expr {64 * $number}]} {$bit < 64 * ($number + 1)} {incr bit} {
      lappend names "mc_rd_data\[$bit\]" "mc_wr_data\[$bit\]"
    }
  }
  spread_pins $names {M5 M7} south [list [list [lindex $west 1] [lindex $east 2]]] $clock_gap
}
set row_lx [lindex [lindex $pages 0] 1]
set row_ux [lindex [lindex $pages end] 2]
set west_names [ports_like $block {mc_rd_req_* mc_rd_data_valid mc_rd_data_ready mc_remap_*}]
spread_pins $west_names {M5 M7} south [list [list [expr {$core_lx + 1}] [expr {$row_lx - 1}]]]
set east_names [ports_like $block {mc_wr_valid mc_wr_ready mc_wr_addr* mc_wr_phys}]
spread_pins $east_names {M5 M7} south [list [list [expr {$row_ux + 1}] [expr {$die_ux - $keepout - 1}]]]

# Link and request path, north edge
# In the gap between the bank pairs, above the lk port registers and the dirty buffer.
set west_edge 0.0
set east_edge $die_ux
foreach box [macro_boxes $block fakeram_256x128] {
  lassign $box name lx ux
  if {$ux < $middle} {
    set west_edge [expr {max($west_edge, $ux)}]
  } elseif {$lx > $middle} {
    set east_edge [expr {min($east_edge, $lx)}]
  }
}
set lk_names [concat [ports_like $block {lk_req_*}] [ports_like $block {lk_cpl_*}] \
  [ports_like $block {lk_rsp_*}] [ports_like $block {lk_snp_*}]]
spread_pins $lk_names {M5 M7} north [list [list [expr {$west_edge + 1}] [expr {$east_edge - 1}]]] $clock_gap

# Register port, test pins, resets and the slow clocks, west edge
# Below the filter row, so that their wires need not pass the SRAMs.
set filter_y [lindex [lindex [macro_boxes $block fakeram_256x128] 0] 3]
set west_names [concat [ports_like $block {scan_in* scan_out* scan_en test_mode}] {scan_clk cfg_clk} \
  [ports_like $block {*_rst_n}] [ports_like $block {reg_*}]]
spread_pins $west_names {M4 M6} west [list [list [expr {$core_ly + 20}] [expr {$filter_y - 10}]]]
