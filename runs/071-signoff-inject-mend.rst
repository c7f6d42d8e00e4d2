Run 071: make signoff on the layout of the INJECT mend
======================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of 9b55ca0: the RTL of 1f2fde7 (the
INJECT mend, design review row B5), the testbench of 30328b7 with inject_rewritten_during_use, the
clock tree's gate nodes of 0de16b8 and the timing models that make views wrote from run 070's
layout. The flow rebuilt that layout, and its ECO stage repaired the SRAM inputs as in run 070.
No functional ECO or metal patch was made: the mend went through the whole flow from synthesis.
Wall time 84 minutes on this machine.

::

    SIGNOFF PASS bime: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS scan-sim-final  PASS x-sim  PASS occ-sim  PASS occ-sim-netlist  PASS check-clocks
    PASS check-floorplan  PASS check-slvt  PASS feed-points  PASS check-lef  PASS check-model
    PASS check-sram-hold
    check-floorplan: core 282.96 x 177.12 um, die 52124 um2, frozen netlist 51.9%, placed 59.9%
    check-sram-hold: PASS sram hold func FF: worst 14.8 ps at u_copy.u_page0.u_macro/wd_in[33] (margin 10 ps)
    ir: drop/VDD 1.5896 % (at most 2), 11.1 mV; drop/VSS 1.6231 %, 11.4 mV
    mutants: survivor 16 (all): u_occ_lclk.u_out_mux.select stuck at 0 at pin A of u_cfg_mreset_sync.u_select_inv

Worst slack (ps), setup SS / TT / FF and hold SS / TT / FF: func +51.4 / +230.0 / +272.7 and
+32.8 / +21.2 / +10.7; shift +109.4 / +398.8 / +559.4 and +33.8 / +21.2 / +10.7; capture +51.4 /
+226.3 / +269.6 and +27.6 / +20.2 / +10.7. Clocks at SS (make check-clocks): mclk insertion 293.2
ps func and 325.4 ps capture, skew 62.0 ps (registers 39.7 ps); lclk 181.6 and 213.0 ps, skew
48.0 ps. The placed design fills 59.944% of the core. SLVT 5.8% (5,241 of 90,303 cells). Timing
models within 2.61 ps of flat timing on every port path. Power 165.71 mW. Cells 69,070
synthesized, 77,864 placed and 90,303 routed (taps, fill and decap not counted). Coverage 99.69%
of lines and 98.80% of branches, mutants 29 of 30 and control mutants 20 of 20.

Against run 067 (release 1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 067
     - Run 071
   * - Worst setup / hold
     - +29.3 / +12.4 ps
     - +51.4 / +10.7 ps
   * - mclk capture insertion, skew at SS (aims 330 and 70 ps)
     - 327.0, 58.0 ps
     - 325.4, 62.0 ps
   * - SRAM hold at FF (project margin 10 ps)
     - 24.2 ps
     - 14.8 ps
   * - Placed utilization (project bound 60.0%)
     - 59.95%
     - 59.944%
   * - SLVT share
     - 3.6%
     - 5.8%
   * - Power, IR (worst rail)
     - 165.26 mW, 1.63%
     - 165.71 mW, 1.62%

Hold at FF fell by 1.7 ps and stays over the flow's 2 ps margin. Setup rose by 22 ps with the
new tree and placement, and its worst path was not traced. The surviving mutant is the same as in
run 067 (u_cfg_mreset_sync's select inverter), judged unobservable by reading and not proved.

Beside the run, on the head's RTL and testbench: make bench passes all twelve runs at seed 1, the
workload gives 128 cycles a page at seeds 1 to 16, the errors run passes at seeds 1 to 24,
make bench-seeds passes 900 of 900, make bench-fails fails all twenty faulted copies as it must,
and make equivalence proves the placed netlist equal to the RTL. The other runs were not run at
other seeds.
