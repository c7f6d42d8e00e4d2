Runs 022 to 038: clock trees by design at the frozen outline
============================================================

Run 021 met insertion and skew with a tree that the tree builder made whole from each clock
controller, with the controllers placed near the test pins, 100 um (mclk) and 217 um (lclk) from
their clock pins, and with the SRAM clock pins reconnected after the tree. These runs move to the
frozen outline (core 282.96 x 177.12 um), fence each controller beside its pin, and build the
top of each tree by our own script (flow/clock_tree.tcl), as the plan's clocking section
describes. Each run starts from the same placement (synthesis of the RTL of cb837c3, the frozen
outline, controller fences) and changes only the tree and the repairs after it. Figures at SS are
from make check-clocks on the routed layout with the flow's extraction unless marked as estimates;
"estimate" means the tree builder's own estimate at the tree step (the latest register branch,
arrival from the clock port) or OpenROAD's placement estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Run
     - Change
     - mclk insertion func / capture
     - mclk skew (registers)
     - Hold buffers
   * - 022
     - Trunk, 4 nodes, 16 taps; leaf trees on the taps and behind the gates (gates below the taps)
     - 518.6 / 550.7 (estimate)
     - 272.5 (304.7)
     - not routed
   * - 023
     - The same top, leaf trees built by the tree builder from the clock source
     - 443.8 / 473.9 (estimate)
     - 176.4 (181.3)
     - not routed
   * - 024
     - Trunk and root only, the tree builder below the root, SRAM buffers on the trunk net
     - 460.2 / 489.1 (estimate)
     - 227.6 (88.0)
     - not routed
   * - 025
     - Gates at tap level on the nodes, every branch padded to the latest (clock_balance.tcl)
     - 374.8 / 406.8
     - 47.8 (39.9)
     - 8,566
   * - 026
     - Gates over 128 registers split into copies
     - 364.4 latest branch (estimate)
     - not routed
     - not routed
   * - 027
     - Gates grouped onto feeders beside the taps, copies also split over 80 um
     - 349.3 / 381.4
     - 59.2 (45.7)
     - 5,628
   * - 028
     - Feeders also on the trunk and root within 70 um, finer splits
     - 359.9 latest branch (estimate), stopped
     - not routed
     - not routed
   * - 029
     - Feeders on the nodes only, root halfway between controller and nodes (no trunk buffer),
       controller flops behind a buffer of their own, SRAM aim 55 ps
     - 331.2 / 363.6
     - 83.7 (46.9), SRAMs 45.2 early
     - 5,287
   * - 030
     - Root and nodes BUFx24, SRAM aim 40 ps
     - 336.0 / 368.4
     - 70.1 (47.8), SRAMs 29.9 early
     - not counted
   * - 031
     - A repeater before far feeders, tap regions split across their longer side
     - 319.7 latest branch (estimate), stopped
     - not routed
     - not routed
   * - 032
     - Run 029 with the SRAM aim at 40 ps
     - 330.8 / 363.0
     - 71.5 (46.8), SRAMs 32.5 early
     - see run 033
   * - 033
     - Shift hold repaired with 30 ps more margin, scan inputs 70 ps early in the shift repair
     - stopped
     - as run 032
     - 15,866 more in shift
   * - 034
     - Feeders spread over the nodes by load (2 ps a load), with run 033's margin
     - 295.6 latest branch (estimate), stopped
     - not routed
     - not routed
   * - 035
     - Run 034's feeders, the register port's tree delayed to the mclk registers, scan inputs
       70 ps early in the shift repair (its wire estimate and dont-use list lost in an edit)
     - 323.1 / 355.6
     - 65.2 (48.5), SRAMs 29.4 early
     - 5,359 and 347 in test modes
   * - 036
     - Tap regions split across their longer side: the same groups here, the same DEF as run 035
     - as run 035
     - as run 035
     - as run 035
   * - 037
     - Shift repair with its estimate again, and 30 ps more hold uncertainty on the register
       port's clock pins
     - 319.7 / 351.9
     - 65.1 (49.2), SRAMs 29.6 early
     - 1,097 in test modes
   * - 038
     - Balance target: the latest branch of 32 registers or more
     - 305.4 / 337.6
     - 66.5 (44.7), SRAMs 36.9 early
     - 1,147 in test modes

What the runs showed:

- With leaf trees built only on listed nets, the tree builder balances each net on its own. A
  gate below a tap then adds its own delay and its own tree to the tap's, and the gated
  registers came up to 300 ps after the free ones (run 022). Built from the clock source with
  our top kept, it could not balance above the taps (run 023). Gates therefore hang at tap level,
  beside the taps, and the branches below the nodes are padded to the latest by
  clock_balance.tcl. That brought the register skew to 40 to 47 ps after routing (runs 025 to 032).
- A gate of 512 or 553 registers spread along the south band took up to 137 ps behind it. Split
  into copies of at most 128 registers and 80 um, the gated leaves take about as long as a tap's
  (runs 026, 027).
- The trunk buffer and the OCC's own flops on the clock pin's net cost about 30 ps: with the root
  halfway to the nodes the trunk needs no buffer, and with the OCC flops behind a buffer the pin
  drives only the output mux and the pulse gate, whose input edge went from 71 to 48 ps (run 029).
- Loads on the trunk and the root slowed every branch (run 028), and a repeater ahead of far
  feeders added a stage (run 031). BUFx24 for the root and nodes did not help (run 030).
- Routed, the latest branch comes 15 to 33 ps after the tree builder's estimate, and the register
  spread grows from the 5 ps balanced at the tree step to about 47 ps. The SRAM branches shift
  less, so an aim of 55 ps gave 45 ps of advance and 84 ps of skew; 40 ps gives about 32 ps
  (runs 029, 032).
- Shift hold: a sign-off timing run on the layout of run 029 (`signoff run ... --only
  slack,electrical`) passed setup (+37.4 ps worst) and every mode at SS and FF but shift, which
  missed hold by 19.8 ps at FF (75 endpoints, the register port's flops launched from the cfg_clk
  tree and captured behind the mclk H-tree 120 ps later) and by 7.0 ps at TT (scan_en into a
  clock gate's test enable). A 30 ps larger margin for the whole shift repair cost 15,866 cells,
  since every chain link then needs buffers (run 033), so run 035 delays the register port's
  tree instead.
- A gate copy of 14 registers at the far south-west corner was the latest branch at the tree
  step, 15 ps after every other, and all branches were padded up to it. Excluded from the target
  (branches of fewer than 32 registers stay as they are), it took capture insertion from 351.9 to
  337.6 ps (runs 037, 038).
- Sign-off timing (`--only slack`) on the layout of run 035 missed hold in shift at FF by 11.7 ps
  (56 endpoints, the register port again); its mode repairs had run without wire estimates. With
  them back and 30 ps of hold uncertainty on the register port's clock pins for the shift repair,
  run 037 left 2 endpoints at -3.2 ps, scan_en into the test enable of a clock gate copy whose
  clock had been padded to the latest branch. Setup at SS was +48.4 ps (run 035) and +69.2 ps
  (run 037).

Not met: capture insertion at SS keeps 12 ps to the 350 ps limit, not the 20 ps the project aims
at. What is left is the estimate's error after routing on the padded branches; a balance pass on
the global-route parasitics would be the next step. Not run here: the tree on another outline or
a balance after global routing.

Runs 039 to 042: the clean make signoff and its first failures
--------------------------------------------------------------

`make signoff SIGNOFF_RECORD=--record` in a clean clone of 795bd73 (run 039) rebuilt the layout of
run 038 bit for bit (the same final DEF) and then stopped in make views after 25 minutes: the
scan description's tracer lost chain 3 where timing repair had rebuilt a scan mux as a new AO22
(remap8685), and chain 4 where it had merged one with the logic ahead of it into an AO32 that
keeps only the mux's output net name (remap8716, driving scan_mux_540_y). The chains themselves
are sound: scan-sim-final passes on that netlist (516 checks). The tracer now knows such muxes.

Sign-off's timing of run 038 (`--only slack`) missed hold in shift at FF by 4.1 ps on three clock
gate copies' test enables. The flow's own timer reports no clock-gating check there in shift (the
SE pins show no slack at all), so neither the shift repair nor a slack-driven ECO on the routed
database (run 040, tried and not kept) can see them. Every functional gate's test enable now gets
two RVT buffers beside the gate, about 20 ps at FF (run 041). A check of the integration notes
found the M9 mesh missing the strap pair under the west column of VDD bumps on the frozen outline,
so those bumps' feed points sat on no shape: the strap offset no longer adds a fixed 8 um
(run 042, straps at x = 9.64 + 4k um).
