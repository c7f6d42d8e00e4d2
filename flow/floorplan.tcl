# Monitor keep-out, macro placement and pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Monitor keep-out
# The die's voltage and thermal monitor takes the south-east corner: a placement blockage and
# routing blockages on M1 to M7 keep cells, signal wires and the lower grid out of it, while
# the M8 and M9 straps pass over.
set keepout $::env(BIME_KEEPOUT)
set keepout_lx [expr {round(($die_ux - $keepout) * $dbu)}]
set keepout_uy [expr {round($keepout * $dbu)}]
odb::dbBlockage_create $block $keepout_lx 0 [$die xMax] $keepout_uy
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_lx 0 [$die xMax] $keepout_uy
}

# Macros by kind, in name order
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Places a macro by its lower-left corner, y down to the M4 track pitch so that the pins lie
# on tracks, and fixes it
proc place_at {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set y_track [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y_track * $dbu)}]
  $inst setPlacementStatus FIRM
  return [expr {$y_track}]
}

set filter [macros_of $block fakeram_256x128]
set pages [macros_of $block fakeram_256x64]
set dirty [macros_of $block fakeregfile_64x64]
if {[llength $filter] != 8 || [llength $pages] != 8 || [llength $dirty] != 4} {
  error "floorplan: expected 8 filter, 8 page and 4 dirty-buffer macros, found\
    [llength $filter], [llength $pages] and [llength $dirty]"
}

# Each pair is mirrored, MY on the west and R0 on the east, so that the pins of both macros
# face the channel between them. The channel holds the SRAM port registers of both macros
# and room for about five hold buffers on each input pin.
set filter_width [expr {[[[lindex $filter 0] getMaster] getWidth] / double($dbu)}]
set filter_height [expr {[[[lindex $filter 0] getMaster] getHeight] / double($dbu)}]
set filter_channel 20.0
set filter_pair [expr {2 * $filter_width + $filter_channel}]
set page_width [expr {[[[lindex $pages 0] getMaster] getWidth] / double($dbu)}]
set page_height [expr {[[[lindex $pages 0] getMaster] getHeight] / double($dbu)}]
set page_channel 20.0
set page_pair [expr {2 * $page_width + $page_channel}]
set dirty_width [expr {[[[lindex $dirty 0] getMaster] getWidth] / double($dbu)}]
set dirty_height [expr {[[[lindex $dirty 0] getMaster] getHeight] / double($dbu)}]
set dirty_channel 16.0
set dirty_pair [expr {2 * $dirty_width + $dirty_channel}]

# Filter row
# One bank a pair, flush with the north edge: banks 0 and 1 from the west edge, banks 2 and 3
# from the east edge, the pairs of each side back to back.
set filter_y [expr {$core_uy - $filter_height}]
set pair_x [list $core_lx [expr {$core_lx + $filter_pair}] \
  [expr {$core_ux - 2 * $filter_pair}] [expr {$core_ux - $filter_pair}]]
foreach x $pair_x {lo hi} $filter {
  place_at $lo $x $filter_y MY
  place_at $hi [expr {$x + $filter_width + $filter_channel}] $filter_y R0
}

# Dirty buffer
# The north centre between the bank pairs: a band of lk port registers under the pins, then
# the two pairs one above the other, with the lclk and mclk sides of the buffer in their
# shared channel.
set gap_lx [expr {$core_lx + 2 * $filter_pair}]
set gap_ux [expr {$core_ux - 2 * $filter_pair}]
set lk_band 16.2
set dirty_x [expr {($gap_lx + $gap_ux - $dirty_pair) / 2}]
if {$dirty_x - $gap_lx < 14} {
  error "floorplan: the north centre gap of [format %.1f [expr {$gap_ux - $gap_lx}]] um leaves\
    less than 14 um beside the dirty buffer"
}
set dirty_y [expr {$core_uy - $lk_band - $dirty_height}]
# The two pairs stand 0.5 um apart: abutted, the M4 shapes at their facing edges broke the
# M4 spacing rule, which the router cannot mend.
set dirty_gap 0.5
foreach {west east} $dirty {
  set dirty_y [place_at $west $dirty_x $dirty_y MY]
  place_at $east [expr {$dirty_x + $dirty_width + $dirty_channel}] $dirty_y R0
  set dirty_y [expr {$dirty_y - $dirty_height - $dirty_gap}]
}

# Page buffer row
# Above a band of mc port registers along the south edge, centred over the span of the mc pins
# that the keep-out leaves. Page k holds bits 64k+63:64k of the line, so its data pins lie
# below it.
set mc_band 16.2
set page_y [expr {$core_ly + $mc_band}]
set mc_lx $core_lx
set mc_ux [expr {$die_ux - $keepout}]
set page_x [expr {($mc_lx + $mc_ux) / 2 - 2 * $page_pair}]
if {$page_x - $core_lx < 14 || $page_x + 4 * $page_pair > $mc_ux} {
  error "floorplan: the page buffer row does not fit between the west edge and the keep-out"
}
foreach {west east} $pages {
  place_at $west $page_x $page_y MY
  place_at $east [expr {$page_x + $page_width + $page_channel}] $page_y R0
  set page_x [expr {$page_x + $page_pair}]
}

# Clock controllers beside their pins
# Each controller is fenced into a small box at the middle of its edge, behind its clock pin,
# so that the pin reaches its input mux in a few microns and the tree starts at the edge. The
# box holds the controller's cells at about half density. Its scan_clk, scan_en and test_mode
# wires come from the west edge and are timed as scan_clk paths.
set controller_width 12.96
set controller_height 4.32
set middle_x [expr {($core_lx + $core_ux) / 2}]
foreach {prefix edge} {u_occ_mclk south u_occ_lclk north} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}.* [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "floorplan: no cell of $prefix found"
  }
  set lx [expr {round(($middle_x - $controller_width / 2) * $dbu)}]
  set ux [expr {round(($middle_x + $controller_width / 2) * $dbu)}]
  if {$edge eq "south"} {
    set ly [expr {round($core_ly * $dbu)}]
    set uy [expr {round(($core_ly + $controller_height) * $dbu)}]
  } else {
    set ly [expr {round(($core_uy - $controller_height) * $dbu)}]
    set uy [expr {round($core_uy * $dbu)}]
  }
  set region [odb::dbRegion_create $block ${prefix}_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $lx $ly $ux $uy
  set group [odb::dbGroup_create $region ${prefix}_group]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells of %s fenced at the %s edge, x %.2f to %.2f um" \
    [llength $members] $prefix $edge [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}]]
}

source [file join [file dirname [info script]] pins.tcl]
