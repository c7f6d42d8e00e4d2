# Raises the hold uncertainty of the fast clocks to 60 ps, which no layout meets at the SRAM pins
# with 10 ps to spare
$a set_clock_uncertainty -hold 60 [get_clocks {mclk lclk}]
