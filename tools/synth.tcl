# gatesyn script: the whole design, flat, at the slow corner

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The cell libraries come first, since the first one sets the time unit (ps), and the macros last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_CELL_LEFS)

# Sources
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# Registers
# Registers keep the names and the polarity of the RTL, and none is joined or dropped as
# constant, so that the equivalence and RTL checks pair them one for one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates
# The wrappers' clock gates stay as written, also one whose enable synthesis finds constant.
set_dont_touch [get_cells -quiet {*u_icg}]

# High effort, as synthesis advises where its estimate misses the clock: a smaller netlist with
# a shorter estimated miss, which keeps the placed design under the project's utilization bound
synthesize -effort high -stages $::env(SYNTH_STAGES)

# Reports and netlist
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_design_area > $::env(SYNTH_REPORTS)/area.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
write_netlist $::env(SYNTH_NETLIST)
