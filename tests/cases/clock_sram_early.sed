$a\
\
# Bad case: one SRAM pair clock buffer at 70% of its delay\
set_timing_derate -late -cell_delay 0.7 [get_cells sram_clock_mclk_1]
