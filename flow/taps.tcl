# Rows and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rows out of the keep-out
# tapcell cuts rows only around macros, so the rows under the monitor are shortened here and
# get their end caps at the new ends.
set keepout_lx [expr {[[$block getDieArea] xMax] - round($::env(BIME_KEEPOUT) * $dbu)}]
set keepout_uy [expr {round($::env(BIME_KEEPOUT) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_uy || [$box xMax] <= $keepout_lx} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_lx - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}

# Taps and end caps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
