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
  # The chip holds scan_clk low outside test, so the scan gates and the register port's clock
  # mux see no edge from it.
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
  # The tester holds the functional inputs steady while the chains shift, so they are bounded
  # like the test pins, to 4 ns, instead of against a clock they do not have in this mode.
  set_max_delay -ignore_clock_latency 4000 -from [concat $mc_inputs $lk_inputs $reg_inputs]
  # A functional input held steady through shift cannot race a scan_clk edge, so it has
  # no hold check.
  set_false_path -hold -from [concat $mc_inputs $lk_inputs $reg_inputs]
  # The tester ignores the functional outputs while the chains shift. They keep a 4 ns bound
  # so that they stay timed.
  set_max_delay -ignore_clock_latency 4000 -to [concat $mc_outputs $lk_outputs $reg_outputs]
  # Nothing samples a functional output in shift, so it has no hold check.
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
  # The chains move data only in shift. In func and capture scan_in reaches the scan inputs,
  # which scan_en low deselects, so it is bounded like an asynchronous pin to one mclk period.
  set_max_delay -ignore_clock_latency 1000 -from $scan_inputs
  # scan_in is held by the tester in capture and unused in func, so it has no hold check.
  set_false_path -hold -from $scan_inputs
  # scan_out carries nothing the tester reads in func or capture. It keeps a bound of one mclk
  # period so that it stays timed.
  set_max_delay -ignore_clock_latency 1000 -to $scan_outputs
  # scan_out is read only in shift, so it has no hold check in func and capture.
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
  # In capture the register port runs on scan_clk and the tester holds its inputs. They keep
  # the port's functional 2 ns as a bound instead of a scan_clk budget.
  set_max_delay -ignore_clock_latency 2000 -from $reg_inputs
  # Register port inputs held steady through capture cannot race a scan_clk edge, so they have
  # no hold check.
  set_false_path -hold -from $reg_inputs
  # The tester reads the register port's state through the chains, not at its outputs, which
  # keep the functional 2 ns as a bound.
  set_max_delay -ignore_clock_latency 2000 -to $reg_outputs
  # Register port outputs are not sampled in capture, so they have no hold check.
  set_false_path -hold -to $reg_outputs
}

# Resets
# The resets are asserted asynchronously and have no clock. Each is bounded to one mclk period
# on its way to the reset synchronizers, and in test mode through their bypass to every
# register it clears.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {mclk_rst_n lclk_rst_n cfg_rst_n}]
# An asynchronous reset is released through a two-flop synchronizer, and in test mode the tester
# holds it steady around the clock pulses, so the pins have no hold check.
set_false_path -hold -from [get_ports {mclk_rst_n lclk_rst_n cfg_rst_n}]

# Crossings between mclk and lclk (func and capture)
if {$mode ne "shift"} {
  # mclk and lclk are asynchronous. The Gray pointers into the bime_sync first stages and the
  # FIFO words that lclk reads from flop storage are bounded to one period, so that no pointer
  # bit or word is skewed by a whole cycle. A clock group would drop the bound.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks mclk] -to [get_clocks lclk]
  # Between asynchronous clocks a hold check has no fixed edge pair, and the synchronizers and
  # Gray pointers absorb an early arrival, so mclk to lclk has no hold check.
  set_false_path -hold -from [get_clocks mclk] -to [get_clocks lclk]
  # The same one-period bound for the lclk pointers and FIFO words that mclk reads.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks lclk] -to [get_clocks mclk]
  # lclk to mclk is asynchronous too and has no hold check.
  set_false_path -hold -from [get_clocks lclk] -to [get_clocks mclk]
}

# Crossings of the register port
if {$mode eq "func"} {
  # cfg_clk and mclk are asynchronous. The request and acknowledge levels enter bime_sync first
  # stages, and the address, write data and read data they qualify are held stable meanwhile.
  # cfg_clk to mclk is bounded to one mclk period, so the data settles before the level is seen.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks mclk]
  # The handshake holds the data stable until the level has crossed, so cfg_clk to mclk
  # has no hold check.
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks mclk]
  # The acknowledge, read data and STATUS snapshot from mclk get the same one-period bound.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks mclk] -to [get_clocks cfg_clk]
  # mclk to cfg_clk is asynchronous and handshaken, so it has no hold check.
  set_false_path -hold -from [get_clocks mclk] -to [get_clocks cfg_clk]
} elseif {$mode eq "capture"} {
  # In capture the register port runs on scan_clk, which is asynchronous to the mclk pulses,
  # so its crossings are not tested at speed. They keep the functional bound of one mclk period.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks scan_clk] -to [get_clocks mclk]
  # scan_clk and the mclk pulses have no fixed edge pair, so scan_clk to mclk has no hold
  # check in capture.
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks mclk]
  # mclk to the register port on scan_clk keeps the same one-period bound in capture.
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks mclk] -to [get_clocks scan_clk]
  # mclk to scan_clk has no fixed edge pair either, so it has no hold check in capture.
  set_false_path -hold -from [get_clocks mclk] -to [get_clocks scan_clk]
} else {
  # In shift scan_en enters each controller's own synchronizer, clocked by its PLL clock. The
  # bound is one scan_clk period including the input delay, so the controllers see scan_en no
  # later than the scan enables do.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en] -to [get_clocks {mclk lclk}]
  # scan_en is asynchronous to the PLL clocks and enters a two-flop synchronizer, so it has no
  # hold check there.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {mclk lclk}]
}
