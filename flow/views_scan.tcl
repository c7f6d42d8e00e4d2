# Scan chains of the routed block, traced from each scan_in to its scan_out

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set ::SIGNOFF_MODE $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)

set block [ord::get_db_block]

proc polarity {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINVDC)} $master]} {
    return 1
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  return ""
}

# Input pins on a net and on the nets that buffers and inverters drive from it, each as
# {iterm inverted}, and the ports reached, each as {port inverted}
proc fanout {net} {
  set pending [list [list $net 0]]
  set seen {}
  set pins {}
  set ports {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen "[$net getName] $inverted"]} {
      continue
    }
    dict set seen "[$net getName] $inverted" 1
    foreach bterm [$net getBTerms] {
      lappend ports [list [$bterm getName] $inverted]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lappend pins [list $iterm $inverted]
      set kind [polarity [$iterm getInst]]
      if {$kind eq ""} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$inverted ^ $kind}]]
        }
      }
    }
  }
  return [list $pins $ports]
}

# The flop with a reset that a scan mux feeds
proc muxed_flop {mux} {
  lassign [fanout [[$mux findITerm Y] getNet]] pins ports
  foreach pin $pins {
    lassign $pin iterm inverted
    set inst [$iterm getInst]
    if {!$inverted && [[$iterm getMTerm] getName] eq "D" && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

# The next element that a scan output shifts into, with the polarity of the way there
proc successor {net} {
  lassign [fanout $net] pins ports
  foreach pin $pins {
    lassign $pin iterm inverted
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {$name eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return [list $inst $inverted $ports]
    }
    if {$name eq "B1" && [string match scan_mux_* [$inst getName]]} {
      set flop [muxed_flop $inst]
      if {$flop ne ""} {
        return [list $flop $inverted $ports]
      }
    }
    if {$name eq "D" && [string match scan_lockup_* [$inst getName]]} {
      return [list $inst $inverted $ports]
    }
  }
  # Timing repair can rebuild a scan mux under a name of its own (remap8685 in run 038, an
  # AO22), even merged with the logic ahead of it and keeping only its output net's name
  # (remap8716, an AO32 driving scan_mux_540_y)
  foreach pin $pins {
    lassign $pin iterm inverted
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![string match scan_mux_* [[$output getNet] getName]] && ![string match AO22* [[$inst getMaster] getName]]} {
      continue
    }
    set flop [muxed_flop $inst]
    if {$flop ne ""} {
      return [list $flop $inverted $ports]
    }
  }
  return [list "" 0 $ports]
}

# Root of a clock pin's tree: the controller or clock mux behind its buffers and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven"}]
    }
    set inst [$driver getInst]
    foreach root {u_occ_mclk u_occ_lclk u_cfg_clock_mux} {
      if {[string match "$root.*" [$inst getName]]} {
        return $root
      }
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return [$inst getName]
    }
  }
  return deep
}

proc clocks_at {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ","]
}

# Chain order from the stitching, which guides the trace where repair rebuilt a scan mux into
# plain gates (an AND2 with scan_en and an AO21 ahead of u_tracker.mark[31] in run 042)
set ::listed_next {}
if {[info exists ::env(VIEWS_SCAN_LISTING)]} {
  set listing [open $::env(VIEWS_SCAN_LISTING)]
  gets $listing
  set previous {}
  while {[gets $listing line] >= 0} {
    lassign [split $line "\t"] chain position name
    if {[dict exists $previous $chain]} {
      dict set ::listed_next [dict get $previous $chain] $name
    }
    dict set previous $chain $name
  }
  close $listing
}

# A path of at most four gates from a net to the D or SI pin of a given flop, and whether it
# inverts. Cells of an inverting function (INV, NAND, NOR, AOI, OAI, XNOR) flip the polarity.
proc gate_path {net target} {
  set pending [list [list $net 0 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted depth
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] eq $target && [[$iterm getMTerm] getName] in {D SI}} {
        return [list $inst $inverted]
      }
      if {$depth >= 4 || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC)} $master]} {
        continue
      }
      set flips [regexp {^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)} $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] [expr {$inverted ^ $flips}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return {}
}

set table [open $::env(VIEWS_SCAN_TABLE) w]
puts $table "chain\tposition\tkind\tinstance\tcell\ttree\tclocks\tinverted"
set chains 0
set faults 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL"} {
    error "views_scan: scan_in\[$chain\] has no scan_out\[$chain\]"
  }
  set net [$port getNet]
  set position 0
  set seen {}
  set current ""
  while {1} {
    lassign [successor $net] inst inverted ports
    if {$inst eq "" && $current ne "" && [dict exists $::listed_next [$current getName]]} {
      set found [gate_path $net [dict get $::listed_next [$current getName]]]
      if {[llength $found]} {
        lassign $found inst inverted
      }
    }
    if {$inst eq ""} {
      break
    }
    set current $inst
    if {[dict exists $seen [$inst getName]]} {
      error "views_scan: chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    set kind [expr {[string match scan_lockup_* [$inst getName]] ? "lockup" : "flop"}]
    set clock_pin [$inst findITerm CLK]
    puts $table [join [list $chain $position $kind [$inst getName] [[$inst getMaster] getName] \
      [clock_root $clock_pin] [clocks_at $clock_pin] $inverted] "\t"]
    set net [[$inst findITerm [expr {$kind eq "lockup" ? "Q" : "QN"}]] getNet]
    incr position
  }
  set ends [lmap pair $ports {lindex $pair 0}]
  if {[lsearch -exact $ends "scan_out\[$chain\]"] < 0} {
    error "views_scan: chain $chain does not end on scan_out\[$chain\] (it reaches [join $ends {, }])"
  }
  set end_inverted [lindex [lsearch -exact -inline -index 0 $ports "scan_out\[$chain\]"] 1]
  puts $table [join [list $chain $position port "scan_out\[$chain\]" - - - $end_inverted] "\t"]
  incr chains
}
close $table
if {$chains == 0} {
  error "views_scan: no scan_in\[0\]"
}
puts "views_scan: mode $::env(VIEWS_MODE), $chains chains"
