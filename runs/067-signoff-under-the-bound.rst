Run 067: make signoff on the layout of run 066
==============================================

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of 7ee81a8: the RTL of 5a63017 and
the testbench of 083e328 (as in run 064), synthesis at high effort, the scan enable trees at their
fanout of 32, the ECO stage with the SRAM hold margin, and the timing models that make views wrote
from run 066's layout. The flow rebuilt run 066's layout: the ECO stage repaired the SRAM inputs in
func, shift and capture, and its checks afterwards read the same figures as in run 066. Wall time
71 minutes on this machine.

::

    SIGNOFF PASS bime: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS scan-sim-final  PASS x-sim  PASS occ-sim  PASS occ-sim-netlist  PASS check-clocks
    PASS check-floorplan  PASS check-slvt  PASS feed-points  PASS check-lef  PASS check-model
    PASS check-sram-hold
    check-floorplan: core 282.96 x 177.12 um, die 52124 um2, frozen netlist 51.9%, placed 60.0%
    check-sram-hold: PASS sram hold func FF: worst 24.2 ps at u_dirty0.u_macro/wdata_in[32]
    ir: drop/VDD 1.6267 % (at most 2), 11.4 mV; drop/VSS 1.6139 %, 11.3 mV
    mutants: all 96.667 %, 29 of 30 caught (2 set aside); control 100 %, 20 of 20 caught

Worst slack (ps), setup SS / TT / FF and hold SS / TT / FF: func +29.3 / +239.5 / +277.8 and
+35.4 / +22.6 / +12.4; shift +206.8 / +458.1 / +595.5 and +35.4 / +22.6 / +12.4; capture +29.3 /
+235.7 / +274.7 and +35.4 / +22.6 / +12.4. Clocks at SS (make check-clocks): mclk insertion 294.8 ps
func and 327.0 ps capture, skew 58.0 ps (registers 30.4 ps); lclk 184.2 and 216.0 ps, skew 48.3 ps.
The placed design fills 59.95% of the core (60.0% as printed). SLVT 3.6% (3,185 of 89,490 cells).
Timing models within 1.98 ps of flat timing on every port path. Power 165.26 mW. Cells 69,023
synthesized, 89,490 in the final layout with taps and fill. Coverage 99.69% of lines and 98.81% of
branches.

Against run 064 (make signoff on the layout of the four mends at bc57e9e):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 064
     - Run 067
   * - Placed utilization (project bound 60.0%)
     - 60.2%
     - 59.95%
   * - Worst setup / hold
     - +42.0 / +4.4 ps
     - +29.3 / +12.4 ps
   * - mclk skew, capture insertion at SS (aims 70 and 330 ps)
     - 67.1, 329.9 ps
     - 58.0, 327.0 ps
   * - SRAM hold at FF (project margin 10 ps)
     - 10.3 ps
     - 24.2 ps
   * - occ-sim-netlist
     - extraction stops at scan_en's port buffer
     - passes on both controllers

The surviving mutant of the draw is number 16, u_cfg_mreset_sync's select inverter with its input
stuck at 0 (test_mode_n always 1). By our reading of bime_reset_sync it changes nothing: it differs
from the design only in test mode with rst_in_n low and release_stage high, and rst_in_n low
clears release_stage at once. It was not proved equivalent, and no test catches it.
