Sheathbill-BIME integration notes
=================================

Sheathbill-BIME (``bime``) is delivered as one flat ASAP7 block for chip integration. Its signal
pins lie on the south, north and west edges on M4 to M7, its supply comes in on M8 and M9 straps
from the chip's bump array, and the south-east corner is left free for the die's voltage and
thermal monitor. mclk and lclk come from the chip's PLLs at 1.0 GHz and each passes an on-chip
clock controller before its tree. What is seen at the ports and registers is specified in the
interface specification, and the test sequence is described in the test notes. Figures marked
"run 053" are read from the routed layout of run 053 at the frozen outline. Figures marked
"run 054" come from run 054, the whole sign-off by make signoff from a clean checkout, which
rebuilt exactly that layout. That layout is release 1.0 (commit 0c36c26, release run 058). The
layouts of release 1.1 (run 061, rebuilt by release run 062 at commit 3bf2806), of release 1.2
(run 066, rebuilt by run 067 at commit 7ee81a8) and of the head (run 070, rebuilt by run 071 at
commit 9b55ca0) keep the outline, pins, grid and keep-out, and their clock figures are given at
the end of the clock section.

Outline and pins
----------------

The die of run 053 is 287.28 x 181.44 um (52,124 um2), the frozen outline, and the core is inset
by 2.16 um on every side to 282.96 x 177.12 um. Positions are in um from the die's south-west
corner, along the edge. Pins on M5 and M7 alternate along the south and north edges, and pins on
M4 and M6 along the west edge. A pin shape is 0.024 x 0.084 um on M4 and M5 and 0.032 x 0.070 um
on M6 and M7. The east edge carries no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 20 16

   * - Edge
     - Pins
     - Layers
     - Position (run 053)
     - Count
   * - south
     - mc_rd_data_ready, mc_rd_data_valid, mc_rd_req_*, mc_remap_*
     - M5, M7
     - x = 3.28 to 21.71
     - 96
   * - south
     - mc_rd_data[511:0] (M5) and mc_wr_data[511:0] (M7), interleaved, the bits of each page
       buffer pair below it
     - M5, M7
     - x = 22.96 to 236.50
     - 1,024
   * - south
     - mclk
     - M7
     - x = 143.632
     - 1
   * - south
     - mc_wr_addr, mc_wr_phys, mc_wr_ready, mc_wr_valid
     - M5, M7
     - x = 237.85 to 256.04
     - 37
   * - north
     - lk_req_*, lk_cpl_*, lk_rsp_*, lk_snp_*
     - M5, M7
     - x = 110.12 to 144.73
     - 364
   * - north
     - lclk
     - M7
     - x = 143.632
     - 1
   * - west
     - scan_en, scan_in[7:0], scan_out[7:0], test_mode, scan_clk
     - M4, M6
     - y = 22.48 to 34.09
     - 19
   * - west
     - cfg_clk, cfg_rst_n, lclk_rst_n, mclk_rst_n
     - M4, M6
     - y = 34.70 to 36.64
     - 4
   * - west
     - reg_ack, reg_addr, reg_rdata, reg_req, reg_wdata, reg_write
     - M4, M6
     - y = 37.33 to 84.94
     - 75
   * - all
     - signal pins
     -
     -
     - 1,621

The pin positions are read from the final DEF of run 053 (6_final.def), where every signal pin has
the same layer, shape and place as in runs 038, 042 and 046, and flow/pins.tcl places them. Every
port bit has an input or output buffer between its pin and its logic, which sign-off's port buffer
check confirmed in run 054. The clock pins mclk and lclk sit at the middle of their edges, each with
its clock controller right behind it.

Supplies
--------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. M8 and M9 carry only the supply, and
the M9 straps are the supply pins of the abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 64

   * - Layer
     - Net
     - Straps
     - Place (run 053)
   * - M9
     - VDD
     - 34, vertical
     - 2 um wide at x = 13.64 + 8k (to 277.64), from y = 2.151 to 179.289
   * - M9
     - VSS
     - 35, vertical
     - 2 um wide at x = 9.64 + 8k (to 281.64), from y = 2.151 to 179.289
   * - M8
     - VDD
     - 22, horizontal
     - 2 um wide at y = 7.76 + 8k (to 175.76), from x = 5.14 to 278.64
   * - M8
     - VSS
     - 22, horizontal
     - 2 um wide at y = 3.76 + 8k (to 171.76), from x = 4.05 to 285.39 (to 282.64 for the four
       below y = 30)

The chip feeds the block from the bump array that the plan gives under Power grid and IR drop:
VDD and VSS bumps on M9, each net on a 40 um grid of 7 by 4 bumps centred on the die, the VSS grid
offset by 20 um in x and y, each bump a 16 um pad centred on an M9 strap of its own net. For the
die of run 053 the VDD bump centres are at x = 13.64 + 40i and y = 20.72 + 40j, and the VSS bump
centres at x = 33.64 + 40i and y = 40.72 + 40j (i from 0 to 6, j from 0 to 3), as
scripts/bump_sources.py gives them. Sign-off feeds each bump at 27 points on its strap.

Every one of the 56 bumps sits on a strap of its own net in run 053, because the M9 mesh now
starts with a pair at x = 9.64 (VSS) and 13.64 (VDD), within 8 um of the core edge. That includes
the west column of seven VDD bumps at x = 13.64, which had no strap under it in run 038, whose mesh
started one pitch further east.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item (run 054)
     - Value
     - Source
   * - Power of the workload run, func, TT (estimate)
     - 164.8 mW, of it 137.1 mW in the macros
     - sign-off power
   * - Current per rail at 0.7 V (estimate)
     - 235 mA
     - from the power
   * - Average current per bump, 28 bumps a net (estimate)
     - 8.4 mA
     - from the power
   * - Static IR drop, VDD
     - 1.58% (11.1 mV), at u_dirty1
     - sign-off ir
   * - Static IR drop, VSS
     - 1.61% (11.3 mV), at a cell between filter bank 2's SRAMs (_075884_)
     - sign-off ir

These power, current and IR figures come from the whole sign-off of run 054. Against run 048 the
power is 3.6 mW higher, all of it outside the macros, and the worst drop is still on VSS, where it
has moved from u_dirty0 into the filter bank logic.

The block takes the whole 2% static drop budget of the specification, measured from ideal
supplies at the bumps, so the chip's own drop up to the block's M9 must be allowed for on top of
it.

Monitor keep-out
----------------

A 30 x 30 um keep-out at the south-east corner of the die (x = 257.28 to 287.28, y = 0 to 30 in
run 053) is left to the die's voltage and thermal monitor. It holds no cells of the block, no pins
lie along it, and the block routes no signal through it: a placement blockage and routing
blockages on M1 to M7 cover it. Only the block's M8 and M9 supply straps cross it. The monitor may
use M1 to M7 inside the keep-out, and its wires reach it across the die's south or east edge,
since the block offers no way through on M1 to M7. The LEF abstract closes M1 to M7 over the whole
block, keep-out included, so that no chip wire enters it by chance, and the chip's flow opens that
obstruction at the keep-out where it places the monitor.

Clocks and the two clock controllers
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Clock
     - Edge
     - Period
     - Path into the block
   * - mclk
     - south
     - 1.0 ns
     - u_occ_mclk, then the mclk tree
   * - lclk
     - north
     - 1.0 ns
     - u_occ_lclk, then the lclk tree
   * - cfg_clk
     - west
     - 5.0 ns
     - u_cfg_clock_mux (cfg_clk in func, scan_clk in test mode), then its tree
   * - scan_clk
     - west
     - 10.0 ns
     - the controllers' scan gates and the cfg_clk mux, in test mode only

The three functional clocks are asynchronous to each other. Each controller has four inputs (the
PLL clock, scan_clk, scan_en and test_mode) and one output, the root of its tree. With test_mode
low it passes the PLL clock through its output mux. Each controller is fenced into a box of
12.96 x 4.32 um at the middle of its edge, right behind its clock pin (x = 137.16 to 150.12 um,
at the south edge for u_occ_mclk and the north edge for u_occ_lclk). In run 053 the pin's wire to
the controller is 13.8 um long for mclk and 13.7 um for lclk. It drives only the output mux, the
pulse gate and a BUFx4f that clocks the controller's own flops. The test notes give the cells'
positions. Below the controller each fast clock runs as a multi-tap H-tree: a trunk to a root,
four nodes over the register quadrants (mclk only), taps at the register clusters and leaf trees
under the taps, as the plan describes under Clock trees.

Insertion delay is counted from the input of the first cell behind the clock pin to the register
clock pins, controller included, so it leaves out the driving cell that the constraints put ahead
of the pin (about 20 ps at SS). Skew covers the registers and the SRAM clock pins of the tree,
which are taken ahead of the registers on purpose. The limits are 350 ps and 80 ps, and the
project aims at 330 ps and 70 ps at SS to keep 20 ps and 10 ps in hand for an ECO.

.. list-table::
   :header-rows: 1
   :widths: 9 10 9 14 11 17 17 13

   * - Clock
     - Mode
     - Corner
     - Insertion (ps)
     - Skew (ps)
     - Mean register arrival (ps)
     - SRAM pins ahead (ps)
     - Verdict
   * - mclk
     - func
     - SS
     - 290.3
     - 68.2
     - 268.3
     - 41.8
     - pass
   * - mclk
     - func
     - TT
     - 232.1
     - 64.2
     - 210.9
     - 35.7
     - pass
   * - mclk
     - func
     - FF
     - 203.6
     - 66.0
     - 181.2
     - 33.5
     - pass
   * - mclk
     - capture
     - SS
     - 322.5
     - 68.2
     - 300.4
     - 41.8
     - pass
   * - mclk
     - capture
     - TT
     - 256.5
     - 64.2
     - 235.3
     - 35.7
     - pass
   * - mclk
     - capture
     - FF
     - 223.8
     - 66.0
     - 201.4
     - 33.5
     - pass
   * - lclk
     - func
     - SS
     - 173.7
     - 42.0
     - 157.5
     - 24.5
     - pass
   * - lclk
     - func
     - TT
     - 132.3
     - 35.0
     - 119.4
     - 20.9
     - pass
   * - lclk
     - func
     - FF
     - 110.7
     - 31.9
     - 99.7
     - 19.5
     - pass
   * - lclk
     - capture
     - SS
     - 205.5
     - 42.0
     - 189.2
     - 24.5
     - pass
   * - lclk
     - capture
     - TT
     - 156.5
     - 35.0
     - 143.6
     - 20.9
     - pass
   * - lclk
     - capture
     - FF
     - 130.8
     - 31.9
     - 119.8
     - 19.5
     - pass

These are the figures of the clock check (scripts/check_clocks.tcl, which make check-clocks runs) on
the routed layout and extraction of run 053, which run 054 keeps in runs/clock_tree.csv with the
delay of each tree segment. The mclk tree reaches 14,910 registers and 20 SRAM clock pins, the lclk
tree 1,906 registers and 4. In shift the PLL clocks reach only the controllers' own flops. Every
figure is within the limits and the aims. mclk in capture at SS takes 322.5 ps, 7.5 ps below the
330 ps aim, with 68.2 ps of skew, 1.8 ps below the 70 ps aim, of which 40.0 ps among the registers.
Skew runs from the earliest sink to the latest, and in both trees the earliest sinks are SRAM clock
pins, so the SRAM advance is part of it. The check of run 042 took the clock pin's arrival off the
latest sink but not off the earliest, so it printed skew and SRAM advance about 21 ps short at SS.
Counted the same way, run 042 had 87.7 ps of mclk skew and 46.8 ps of lclk skew at SS.

Against run 046 the mclk tree has 2,192 more registers, those of the four-row write buffers, and the
balance now pads register branches to 6 ps under the latest branch and never past it. The mclk
insertion is 4.4 to 4.6 ps shorter at SS, 3.0 to 3.2 ps at TT and 2.1 to 2.2 ps at FF, and its skew
is 1.7 ps larger at SS and 5.3 and 8.2 ps larger at TT and FF. The lclk insertion is 13.5 to 13.6 ps
shorter at SS and its skew 4.7 ps smaller. The controller takes about 32 ps more in capture than in
func, since the capture path runs through the pulse gate and the OR.

After release 1.0 the copy unit gained 9 flops and the clock balance gives an SRAM branch that no
pad fits a slower buffer. In run 061 the mclk tree reaches 14,919 registers. Its insertion at SS is
295.4 ps in func and 327.2 ps in capture (237.6 and 261.8 ps at TT, 207.7 and 227.6 ps at FF), with
64.7, 60.5 and 59.3 ps of skew at SS, TT and FF, and the SRAM clock pins 30.7 ps ahead of the
register mean at SS. lclk takes 179.4 ps in func and 211.2 ps in capture at SS, with 42.8 ps of skew
(run 061).

Release 1.2's layout (run 066, rebuilt by run 067 at commit 7ee81a8) carries the four RTL mends
after release 1.1, synthesis at high effort and the scan enable trees at their fanout. Its mclk
tree reaches 14,920 registers. Insertion at SS is 294.8 ps in func and 327.0 ps in capture (235.5
and 259.9 ps at TT, 205.4 and 225.5 ps at FF), with 58.0, 57.0 and 57.9 ps of skew at SS, TT and
FF, and the SRAM clock pins 32.3 ps ahead of the register mean at SS. lclk takes 184.2 ps in func
and 216.0 ps in capture at SS, with 48.3 ps of skew.

The head's layout (run 070, rebuilt by run 071 at commit 9b55ca0) carries the INJECT mend, and its
mclk tree has three gate nodes on the root for the clock gates that no node reaches within 90 um.
Insertion at SS is 293.2 ps in func and 325.4 ps in capture (232.5 and 256.9 ps at TT, 201.0 and
221.2 ps at FF), with 62.0, 57.9 and 57.0 ps of skew at SS, TT and FF, and the SRAM clock pins
33.3 ps ahead of the register mean at SS. lclk takes 181.6 ps in func and 213.0 ps in capture at
SS, with 48.0 ps of skew (runs/clock_tree.csv). The timing models in views/ are those of run 070,
which run 071 rebuilt unchanged.

test_mode selects the output mux and must stay static for the whole test. It is not a glitch-free
select, so it should change only while the PLL clock and scan_clk are stopped or low. In test mode
the controller synchronizes scan_en into the PLL domain with two flops, counts eight more PLL cycles
after the synchronized scan_en falls and then opens the PLL clock gate for exactly two cycles. The
first capture pulse is the 11th PLL rising edge after scan_en falls at the pin, which gives the
scan_en tree more than 6 ns to settle everywhere. The tester must therefore do the following for
each pattern:

1. Hold test_mode high, with the PLLs running.
2. Shift with scan_en high and scan_clk at up to 100 MHz.
3. Drop scan_en. scan_clk may keep toggling, which the controllers ignore while scan_en is low.
4. Wait at least 14 PLL cycles for the two capture pulses to pass.
5. Raise scan_en and unload.

The register port's cfg_clk logic runs on scan_clk in both test modes through its clock mux. It
captures on each scan_clk edge while scan_en is low, so the tester gives it as many capture edges
as the pattern needs. The shift and capture timing, the chains and the controller testbench are
described in the test notes.

Modes
-----

The block has three modes, each with its own constraints and timing views. The chip selects them
with test_mode and scan_en.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Entered by
     - Clocks
   * - func
     - test_mode low and scan_en low, scan_clk held low
     - mclk, lclk and cfg_clk, each through its controller or mux
   * - shift
     - test_mode high (changed with the clocks low or stopped), then scan_en high
     - scan_clk on every scan flop. mclk and lclk reach only the controllers' own flops
   * - capture
     - scan_en falling after a shift, test_mode still high
     - Two pulses of mclk and of lclk through the controllers, scan_clk on the register port

Port timing
-----------

Each port is timed against one clock with an outside delay counted from the mean arrival of that
clock at the block's registers. Port registers are held within 30 ps of that mean on mclk, lclk and
cfg_clk (at most 19.6 ps in run 054, on mclk at FF). In shift every chain flop is a port register of
scan_clk, and there they spread up to 45.8 ps at SS in run 054, the register port's flops behind the
cfg_clk mux being the latest. Sign-off bounds that spread at 500 ps. Every input is driven by a
BUFx2 (RVT) in the constraints and every output loads 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 20 24

   * - Ports
     - Clock
     - Outside delay, max (min 0)
     - Inside budget
     - Modes
   * - mc_* inputs and outputs
     - mclk
     - 400 ps
     - 570 ps
     - func, capture
   * - lk_* inputs and outputs
     - lclk
     - 550 ps
     - 420 ps
     - func, capture
   * - reg_* inputs and outputs
     - cfg_clk
     - 2.0 ns
     - 2.85 ns
     - func
   * - scan_in, scan_en, scan_out
     - scan_clk
     - 4.0 ns
     - 5.7 ns
     - shift

Inside is the period less the outside delay and the setup uncertainty (30 ps on mclk and lclk,
150 ps on cfg_clk, 300 ps on scan_clk). Outside their modes the ports are bounded without a clock:
the functional ports to 4 ns in shift, scan_in and scan_out to 1 ns in func and capture, and the
register port to 2 ns in capture, none of them with a hold check. The reset pins are bounded to
1 ns in every mode, also without a hold check, and test_mode is a static pin. Sign-off met setup
and hold on every port path in every mode and corner of run 054.

The mean clock arrival at the block's registers, from the clock pin, is the reference of the
outside delays. The chip balances its own launching and capturing registers against it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - mclk
     - func
     - 269.5
     - 210.3
     - 179.7
   * - lclk
     - func
     - 161.3
     - 121.4
     - 100.6
   * - cfg_clk
     - func
     - 249.7
     - 176.2
     - 135.0
   * - mclk
     - capture
     - 299.1
     - 232.7
     - 198.2
   * - lclk
     - capture
     - 190.5
     - 143.5
     - 118.9
   * - scan_clk
     - shift
     - 385.7
     - 300.6
     - 255.6
   * - scan_clk
     - capture
     - 430.8
     - 319.5
     - 258.2

These are sign-off's clock arrival figures of run 054 (build/signoff/full/report.json, which make
signoff writes), the mean over each clock's port registers. They are within 4 ps of the mean
register arrival of the clock check. Against run 021 lclk arrives about 90 to 110 ps earlier, since
its controller now sits at its pin, and cfg_clk about 70 ps later at SS, since the register port's
tree now carries the delay buffers that bring it to the mclk registers in shift.

Resets
------

mclk_rst_n, lclk_rst_n and cfg_rst_n are active low and may be asserted at any time. Each is
released inside the block through a two-flop synchronizer of the domain that uses it, so the chip
may release them asynchronously. What each reset does alone is given in the interface
specification, section Resets at the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Synchronized to
     - Clocks needed while it is low
   * - mclk_rst_n
     - mclk, and lclk for the FIFO halves on lclk
     - mclk and lclk running. After release a 256-cycle sweep of the filter runs on mclk, with
       lk_req_ready low
   * - lclk_rst_n
     - lclk, on assertion and release
     - lclk for at least four cycles, because its assertion is also synchronized
   * - cfg_rst_n
     - cfg_clk
     - cfg_clk running

The three resets need no order. At power-up the chip holds all three low while the clocks start,
then releases them in any order. The system must treat an mclk reset as a device reset in which the
hosts drop their cached lines of the device. In test mode the synchronizers are bypassed, so the
tester drives the resets directly, and it holds them high through every shift.

Scan
----

Every flop of the block except the synchronizers, the reset synchronizers and the two controllers'
own flops is on one of eight chains from scan_in[7:0] to scan_out[7:0], 2,122 or 2,123 elements a
chain in run 053. The chains are stitched by location after the first global placement and are
within 10% of each other in length. ASAP7's scan flop has only an inverted output, so a bit is
inverted at every flop it passes, and a chain of odd length inverts. Flops with an asynchronous
reset have a scan mux in front of a plain flop, because no ASAP7 scan flop has a reset pin. Where
a chain passes from one clock tree to another it goes through a lockup latch. The scan shift
simulation (make scan-sim) takes each chain's inversion from the stitched netlist, and the chain
record of the layout gives each chain's order and length.

Each of the 86 functional clock gates of the layout (the RTL's 45 and their copies) takes scan_en
on its test enable through two BUFx2 (RVT) delay buffers placed beside it, 172 cells in run 053.
They add about 30 ps at FF (29 to 39 ps in run 053) for the gates' hold check in shift. Nothing
changes at the pins, so the tester's scan_en timing is the one given under Port timing.

Views and constraints for each mode
-----------------------------------

``make views`` builds the hand-off views into build/views/ from the routed database. The Liberty
models and the LEF abstract are committed under views/, and the GDS, netlists and SPEF are
rebuilt, not committed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Constraints
     - Liberty models
   * - func
     - constraints/bime.sdc with SIGNOFF_MODE=func (the default)
     - views/bime_func_SS.lib, views/bime_func_TT.lib, views/bime_func_FF.lib
   * - shift
     - constraints/bime.sdc with SIGNOFF_MODE=shift
     - views/bime_shift_SS.lib, views/bime_shift_TT.lib, views/bime_shift_FF.lib
   * - capture
     - constraints/bime.sdc with SIGNOFF_MODE=capture
     - views/bime_capture_SS.lib, views/bime_capture_TT.lib, views/bime_capture_FF.lib

constraints/bime.sdc holds the three modes in one file and takes the mode from the Tcl variable
SIGNOFF_MODE or the environment variable of that name. Every exception in it has its reason in a
comment right above it. It sources the port budget helper of the sign-off installation, so make
views also writes a stand-alone SDC for each mode, with the clock arrivals and port budgets
resolved to numbers. The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - views/bime.lef
     - Size, site, pins with their layers, signal obstructions on M1 to M7 over the whole block and
       the keep-out, and the M8 and M9 supply straps
   * - GDS
     - The routed layout merged with the macros' layouts, as sign-off reads it
   * - Netlist
     - The final Verilog netlist, with and without supply pins
   * - SPEF
     - One extraction for each corner that sign-off uses

The three SRAM macros have Liberty views at the typical corner only (0.7 V, 25 C). The block's
models at SS and FF therefore take the SRAMs' typical timing, with the derate that the constraints
give them: 10% early and late, against 5% on cells and nets. SRAM timing in every view is an
estimate on that account.

Figures that are estimates
--------------------------

- Power and the supply currents. The activity comes from a run without cell delays, so glitch
  power is left out, and the macros' power is only what their Liberty views and the specification's
  per-macro figures state.
- IR drop, which rests on that power and on ideal supplies at the bumps.
- SRAM timing at SS and FF, and with it the hold margin at FF into the filter SRAMs' write-data
  pins (15.0 ps in run 053 and 24.2 ps at the head after the ECO stage, by make
  check-sram-hold), which rests on typical-only views with the 10% derate.
- Every layout figure here (pin positions, straps, bump centres, controller placement, insertion
  and skew). They are measured on run 053 and change with any later layout.
