# gatesyn script: trial synthesis with the units kept as modules, for cell counts by unit

set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef {*}$::env(SYNTH_CELL_LEFS)

# Units kept
# Each instance is built where it stands against the timing of the whole design, so that its
# count comes close to its share of the flat netlist.
set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)

# Sources
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# Registers
# The same register policy as the flat netlist, so that no register is joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates
set_dont_touch [get_cells -quiet {*u_icg}]

synthesize

# Reports and netlist
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage_by_module.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cell_usage_flat.txt
write_netlist $::env(SYNTH_NETLIST)
