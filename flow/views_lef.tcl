# LEF abstract of the routed block

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  set text [format %.4f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views_lef: the die does not start at the origin"
}
set site [[lindex [$block getRows] 0] getSite]

set lef [open $::env(VIEWS_LEF) w]
puts $lef "# $::env(VIEWS_HEADER)"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"
puts $lef "  SYMMETRY X Y ;"
puts $lef "  SITE [$site getName] ;"

# Signal pins
set signals 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [rect $box]]
    }
  }
  if {![llength $shapes]} {
    error "views_lef: pin [$bterm getName] has no shape"
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    lassign $shape layer text
    puts $lef "      LAYER $layer ;"
    puts $lef "        $text"
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
  incr signals
}

# Supply pins
# The straps on M8 and M9, which the chip's grid joins. The lower grid and the rails stay
# under the obstructions.
set straps 0
foreach name {VDD VSS} use {POWER GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "views_lef: no supply net $name"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer {M8 M9} {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [rect $box]
        }
      }
    }
    if {![llength $boxes]} {
      error "views_lef: $name has no strap on $layer"
    }
    puts $lef "      LAYER $layer ;"
    foreach box [lsort -unique $boxes] {
      puts $lef "        $box"
      incr straps
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Obstructions
# M1 to M7 are closed over the whole die, the monitor keep-out in the south-east corner
# included, so the chip routes over the block on M8 and M9 alone.
set whole "RECT 0 0 [um [$die xMax]] [um [$die yMax]] ;"
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {[$tech findLayer $layer] eq "NULL"} {
    error "views_lef: no layer $layer"
  }
  puts $lef "    LAYER $layer ;"
  puts $lef "      $whole"
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views_lef: $signals signal pins, $straps supply straps, [um [$die xMax]] x [um [$die yMax]] um"
