# Picture of the routed design from its DEF, in OpenROAD
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal routing on M1 to M7, with the supply-only M8 and M9 left out
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 900 {*}$options $::env(PICTURE_FILE)
