# Sheathbill-BIME block constraints (ps, fF) for the modes func, shift and capture

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
  error "bime.sdc: unknown mode $mode"
}

# Clocks at the ports
create_clock -name mclk -period 1000 [get_ports mclk]
create_clock -name lclk -period 1000 [get_ports lclk]
if {$mode eq "func"} {
  create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}

# Uncertainty
set_clock_uncertainty -setup 30 [get_clocks {mclk lclk}]
if {$mode eq "func"} {
  set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
} else {
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# Mode pins
if {$mode eq "func"} {
  # Functional mode ties test_mode low, so each controller passes its PLL clock and the
  # register port runs on cfg_clk.
  set_case_analysis 0 [get_ports test_mode]
  # scan_en stays low outside test, which closes the controllers' scan_clk gates.
  set_case_analysis 0 [get_ports scan_en]
  # The scan clock pin is held low outside test.
  set_case_analysis 0 [get_ports scan_clk]
} elseif {$mode eq "shift"} {
  # Test mode: scan_clk reaches every register through the controllers' scan gates and the
  # register port's clock mux.
  set_case_analysis 1 [get_ports test_mode]
  # A controller clears pulse_enable while its synchronized scan_en is high, so during shift
  # the PLL clocks reach only the controllers' own flops, never the design through the pulse gates.
  set_case_analysis 0 [get_pins {u_occ_mclk.u_pulse_gate.u_icg/ENA u_occ_lclk.u_pulse_gate.u_icg/ENA}]
} else {
  # Test mode: mclk and lclk reach the design only through the controllers' pulse gates, and
  # scan_clk clocks the register port through its clock mux.
  set_case_analysis 1 [get_ports test_mode]
  # Capture happens with scan_en low, which closes the controllers' scan_clk gates.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM and register-file views are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# Ports by interface
set mc_inputs [get_ports -filter "direction == input" mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set lk_inputs [get_ports -filter "direction == input" lk_*]
set lk_outputs [get_ports -filter "direction == output" lk_*]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

if {$mode eq "shift"} {
  set scan_outside [at_mean_arrival scan_clk]

  # Test pins, west edge
  set_input_delay {*}$scan_outside -max 4000 [concat $scan_inputs [get_ports scan_en]]
  set_input_delay {*}$scan_outside -min 0 [concat $scan_inputs [get_ports scan_en]]
  set_output_delay {*}$scan_outside -max 4000 $scan_outputs
  set_output_delay {*}$scan_outside -min 0 $scan_outputs

  # Functional ports in shift
  # The tester holds the functional inputs and ignores the outputs while the chains shift.
  # They are bounded like the test pins, to 4 ns, with no hold check.
  set_max_delay -ignore_clock_latency 4000 -from [concat $mc_inputs $lk_inputs $reg_inputs]
  # No hold check on the functional inputs in shift, for the reason above.
  set_false_path -hold -from [concat $mc_inputs $lk_inputs $reg_inputs]
  # Functional outputs in shift: bounded to 4 ns, for the reason above.
  set_max_delay -ignore_clock_latency 4000 -to [concat $mc_outputs $lk_outputs $reg_outputs]
  # No hold check on the functional outputs in shift, for the reason above.
  set_false_path -hold -to [concat $mc_outputs $lk_outputs $reg_outputs]
} else {
  set mclk_outside [at_mean_arrival mclk]
  set lclk_outside [at_mean_arrival lclk]

  # Memory controller, south edge
  set_input_delay {*}$mclk_outside -max 400 $mc_inputs
  set_input_delay {*}$mclk_outside -min 0 $mc_inputs
  set_output_delay {*}$mclk_outside -max 400 $mc_outputs
  set_output_delay {*}$mclk_outside -min 0 $mc_outputs

  # Link and request path, north edge
  set_input_delay {*}$lclk_outside -max 550 $lk_inputs
  set_input_delay {*}$lclk_outside -min 0 $lk_inputs
  set_output_delay {*}$lclk_outside -max 550 $lk_outputs
  set_output_delay {*}$lclk_outside -min 0 $lk_outputs

  # Scan pins outside shift
  # The chains move data only in shift. In func and capture scan_in and scan_out are bounded
  # like asynchronous pins, to one mclk period and without a hold check.
  set_max_delay -ignore_clock_latency 1000 -from $scan_inputs
  # No hold check on scan_in outside shift, for the reason above.
  set_false_path -hold -from $scan_inputs
  # scan_out outside shift: bounded to one mclk period, for the reason above.
  set_max_delay -ignore_clock_latency 1000 -to $scan_outputs
  # No hold check on scan_out outside shift, for the reason above.
  set_false_path -hold -to $scan_outputs
}

# Register port, west edge
if {$mode eq "func"} {
  set cfg_outside [at_mean_arrival cfg_clk]
  set_input_delay {*}$cfg_outside -max 2000 $reg_inputs
  set_input_delay {*}$cfg_outside -min 0 $reg_inputs
  set_output_delay {*}$cfg_outside -max 2000 $reg_outputs
  set_output_delay {*}$cfg_outside -min 0 $reg_outputs
} elseif {$mode eq "capture"} {
  # In capture the register port runs on scan_clk and the tester holds its pins. They keep the
  # port's 2 ns as a bound, with no hold check.
  set_max_delay -ignore_clock_latency 2000 -from $reg_inputs
  # No hold check on the register port inputs in capture, for the reason above.
  set_false_path -hold -from $reg_inputs
  # Register port outputs in capture: bounded to 2 ns, for the reason above.
  set_max_delay -ignore_clock_latency 2000 -to $reg_outputs
  # No hold check on the register port outputs in capture, for the reason above.
  set_false_path -hold -to $reg_outputs
}

# Resets
# The resets are asserted asynchronously. Each is bounded to one mclk period on its way to the
# reset synchronizers (in test mode through their bypass to every register it clears), with
# no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {mclk_rst_n lclk_rst_n cfg_rst_n}]
# No hold check on the asynchronous resets, for the reason above.
set_false_path -hold -from [get_ports {mclk_rst_n lclk_rst_n cfg_rst_n}]

# Crossings between mclk and lclk (func and capture)
if {$mode ne "shift"} {
  # mclk and lclk are asynchronous. The Gray pointers into the bime_sync first stages and the
  # FIFO words that the other side reads from flop storage are bounded to one period, so that
  # no pointer bit or word is skewed by a whole cycle, and carry no hold check.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks mclk] -to [get_clocks lclk]
  # No hold check from mclk to lclk, for the reason above.
  set_false_path -hold -from [get_clocks mclk] -to [get_clocks lclk]
  # lclk to mclk: bounded to one period, for the reason above.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks lclk] -to [get_clocks mclk]
  # No hold check from lclk to mclk, for the reason above.
  set_false_path -hold -from [get_clocks lclk] -to [get_clocks mclk]
}

# Crossings of the register port
if {$mode eq "func"} {
  # cfg_clk and mclk are asynchronous. The request and acknowledge levels enter bime_sync first
  # stages, and the address, write data and read data they qualify are held stable meanwhile.
  # Both directions are bounded to one mclk period, with no hold check.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks mclk]
  # No hold check from cfg_clk to mclk, for the reason above.
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks mclk]
  # mclk to cfg_clk: bounded to one mclk period, for the reason above.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks mclk] -to [get_clocks cfg_clk]
  # No hold check from mclk to cfg_clk, for the reason above.
  set_false_path -hold -from [get_clocks mclk] -to [get_clocks cfg_clk]
} elseif {$mode eq "capture"} {
  # In capture the register port runs on scan_clk, which is asynchronous to the mclk pulses.
  # Its crossings keep the functional bound of one mclk period, with no hold check.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_clk] -to [get_clocks mclk]
  # No hold check from scan_clk to mclk in capture, for the reason above.
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks mclk]
  # mclk to scan_clk in capture: bounded to one mclk period, for the reason above.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks mclk] -to [get_clocks scan_clk]
  # No hold check from mclk to scan_clk in capture, for the reason above.
  set_false_path -hold -from [get_clocks mclk] -to [get_clocks scan_clk]
} else {
  # In shift scan_en enters each controller's own synchronizer, clocked by its PLL clock. The
  # bound is one scan_clk period including the input delay, so the controllers see scan_en no
  # later than the scan enables do, and there is no hold check.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks {mclk lclk}]
  # No hold check from scan_en to the controllers' synchronizers, for the reason above.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {mclk lclk}]
}
