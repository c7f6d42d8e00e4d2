# Timing model of the routed block in one mode at one corner

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::SIGNOFF_MODE $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set name $::env(VIEWS_LIBRARY)
write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $::env(VIEWS_MODEL).new

# Our header in place of the tool's line, which names it
set source [open $::env(VIEWS_MODEL).new]
set text [read $source]
close $source
set lines [split $text "\n"]
if {![string match "/\**\*/" [lindex $lines 0]] || [string first "library ($name)" [lindex $lines 1]] != 0} {
  error "views_model: $::env(VIEWS_MODEL).new does not begin with a header and library $name"
}
set out [open $::env(VIEWS_MODEL) w]
puts $out "/* $::env(VIEWS_HEADER) */"
puts -nonewline $out [join [lrange $lines 1 end] "\n"]
close $out
file delete $::env(VIEWS_MODEL).new
puts "views_model: $name"
