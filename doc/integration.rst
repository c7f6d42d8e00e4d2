Sheathbill-BIME integration notes
=================================

Sheathbill-BIME (``bime``) is delivered as one flat ASAP7 block for chip integration. This note
gives what the chip needs beyond the interface specification: the clock controllers and the test
sequence they expect, the reset order, the scan chains, the supply feed and the views we hand off.

Clocks and the two clock controllers
------------------------------------

mclk and lclk enter the block at the middle of the south and north edges and each goes first
through its own on-chip clock controller (u_occ_mclk, u_occ_lclk), which the layout places near
the test pins on the west edge. cfg_clk and scan_clk enter on
the west edge. The chip's PLLs drive mclk and lclk at 1.0 GHz, and the three functional clocks are
asynchronous to each other.

Each controller has four inputs (the PLL clock, scan_clk, scan_en and test_mode) and one output,
the root of its tree.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - test_mode
     - scan_en
     - Controller output
   * - 0
     - any
     - The PLL clock, through the output mux only
   * - 1
     - 1 (shift)
     - scan_clk, through a latch-based clock gate opened by scan_en
   * - 1
     - 0 (capture)
     - Exactly two PLL pulses, then nothing until the next shift

test_mode selects the output mux and must stay static for the whole test. It is not a glitch-free
select, so it should change only while the PLL clock and scan_clk are stopped or low.

In test mode the controller synchronizes scan_en into the PLL domain with two flops. When the
synchronized scan_en has fallen, the controller counts eight more PLL cycles and then opens the PLL
clock gate for exactly two cycles. The first capture pulse is therefore the 11th PLL rising edge
after scan_en falls at the pin (two synchronizer edges, eight counted, one for the gate's latch),
which gives the scan_en tree more than 6 ns to settle everywhere. The two gates feed an OR. They
are never open together, because the pulse gate opens only after the synchronized scan_en is low
and has closed again before the tester raises scan_en, provided the tester keeps the order below. The controller's own flops run on the PLL
clock in every mode, have no reset pin and are not on the scan chains. They clear themselves while
test_mode is low or scan_en is high.

The tester must therefore do the following for each pattern:

1. Hold test_mode high, with the PLLs running.
2. Shift with scan_en high and scan_clk at up to 100 MHz.
3. Drop scan_en. scan_clk may keep toggling, which the controllers ignore while scan_en is low.
4. Wait at least 14 PLL cycles for the two capture pulses to pass.
5. Raise scan_en and unload.

The register port's cfg_clk logic runs on scan_clk in both test modes through a clock mux selected
by test_mode. It captures on each scan_clk edge while scan_en is low, so the tester gives it as many
capture edges as the pattern needs.

The controller testbench (make occ-sim) runs both switches with scan_clk toggling through capture
and checks two PLL pulses per capture, none during shift, and no high or low phase shorter than half
a PLL period.

Resets
------

mclk_rst_n, lclk_rst_n and cfg_rst_n are active low and may be asserted at any time. Each is
released inside the block through a two-flop synchronizer of the domain that uses it, so the chip
may release them asynchronously. The clocks must run during reset: the mclk reset ends with a
256-cycle sweep of the filter, and the lclk reset needs at least four lclk edges while it is low,
because its assertion is also synchronized. In test mode the synchronizers are bypassed, so the
tester drives the resets directly. What each reset does alone is given in the interface
specification, section Resets at the ports. The system must treat an mclk reset as a device reset
in which the hosts drop their cached lines of the device.

Scan
----

Every flop of the block except the synchronizers, the reset synchronizers and the two controllers'
own flops is on one of eight chains from scan_in[7:0] to scan_out[7:0]. The chains are stitched by
location after the first global placement and are within 10% of each other in length. ASAP7's scan
flop has only an inverted output, so a bit is inverted at every flop it passes. The scan shift
simulation (make scan-sim) takes each chain's inversion from the stitched netlist. Where a chain passes from one clock tree to another it does so through a lockup latch.
Flops with an asynchronous reset have a scan mux in front of a plain scan flop, because no ASAP7
scan flop has a reset pin.

Supplies
--------

The block has one supply pair, VDD and VSS. M8 and M9 carry only the supply. The chip feeds the
block from a bump array on M9 whose pitch is at most 40 um, as the plan gives it under Power grid and
IR drop. The block takes the whole 2% static drop budget of the specification, so the chip's own
drop up to the block's M9 must be allowed for on top of it.

A 30 x 30 um keep-out at the south-east corner is left free of cells, pins and signal routing on M1
to M7 for the die's voltage and thermal monitor. The block's M8 and M9 supply straps pass over it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Made by
   * - GDS and LEF abstract
     - make signoff, from the routed database
   * - Liberty, one per mode and corner
     - written one corner per session, from an SDC without the slow library's driving cells
   * - Netlist, SPEF
     - from the routed database and its extraction
   * - SDC
     - constraints/bime.sdc, one file for the three modes, with a reason above every exception

Which of these have been built, and from which run, is stated in the README.
