# Parasitics of the routed block, extracted as sign-off does it

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# Cut resistances from the platform's values, as sign-off's extraction takes them
source $::env(VIEWS_PLATFORM)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_PLATFORM)/rcx_patterns.rules

# The rules hold one process corner, so every timing corner gets the same parasitics
foreach spef $::env(VIEWS_SPEFS) {
  write_spef $spef
}
