# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Flops kept off the chains
# The controllers' own flops, and every flop of a bime_sync or bime_reset_sync instance, which
# are found by the first_stage register that both modules have. Names read from Verilog keep
# the backslash before a bit index.
set kept_off {u_occ_mclk.* u_occ_lclk.*}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.first_stage(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> prefix]} {
    lappend kept_off "$prefix.*"
  }
}
set kept_off [lsort -unique $kept_off]

proc kept_off_chain {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops with a scan twin
# DFFHQN and DFFLQN become SDFH and SDFL of the same drive and flavour. Both have only QN and
# the same inverted function, so the data path is unchanged. SI stays open until the stitch.
set swapped 0
set muxed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_.+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^DFFASRHQNx1(_ASAP7_75t_.+)$} $master_name -> flavour] && ![kept_off_chain $name $kept_off]} {
      lappend muxed [list $inst $flavour]
    }
    continue
  }
  if {[kept_off_chain $name $kept_off]} {
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}${flavour}"]
  if {$twin eq "NULL"} {
    error "scan_swap: $master_name of $name has no scan twin"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# Flops with an asynchronous reset
# No scan flop has a reset pin, so these get an AND-OR mux in front of D: (D and not SE) or
# (SI and SE). The reset pins are driven directly by the tester in test mode.
if {[llength $muxed]} {
  set flavour [lindex $muxed 0 1]
  set inverter [odb::dbInst_create $block [$db findMaster INVx2$flavour] scan_en_invert]
  set scan_en_n [odb::dbNet_create $block scan_en_n]
  [$inverter findITerm A] connect $scan_en
  [$inverter findITerm Y] connect $scan_en_n
}
set index 0
foreach pair $muxed {
  lassign $pair inst flavour
  set mux [odb::dbInst_create $block [$db findMaster AO22x1$flavour] scan_mux_$index]
  set data [[$inst findITerm D] getNet]
  set muxed_data [odb::dbNet_create $block scan_mux_${index}_y]
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $muxed_data
  [$mux findITerm Y] connect $muxed_data
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $scan_en_n
  [$mux findITerm B2] connect $scan_en
  incr index
}

puts "scan_swap: $swapped flops swapped, [llength $muxed] with a reset muxed,\
  [llength $kept_off] instances kept off the chains"
