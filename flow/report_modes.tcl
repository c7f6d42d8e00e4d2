# Timing of the placed design in one mode at the slow corner

foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(SIGNOFF_MODE)"
puts "wns [format %.1f [sta::worst_slack -max]]"
puts "tns [format %.1f [sta::total_negative_slack -max]]"
puts "hold [format %.1f [sta::worst_slack -min]]"

# Worst paths
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -format end
check_setup -verbose
