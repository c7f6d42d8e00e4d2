Run 016: whole sign-off after the grid and clock changes
========================================================

``signoff run signoff/bime.toml -D flow=build/flow --out build/signoff/full -j 8`` on the layout
of 1dcc2bc (RTL of cb837c3), with the pending rows of the shift hold and the IR drop removed. It
reached a verdict in 67 minutes::

    PASS  slack        66 of 66 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 155.15 ps (at most 60), u_occ_lclk.u_scan_en_sync.first_stage$_DFF_P_/CLK; 8 of 14896 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for bime: run once with --record, and commit it
    SIGNOFF FAIL bime (not signed off): 27 passed; failed: clocks, record

Every other check passed, the timing audit (sdc, constrained, exceptions) included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
     - Run 016
   * - Worst setup slack (func and capture, SS)
     - +6.5 ps
     - +40.3 ps
   * - Worst hold slack (shift, FF)
     - -15.8 ps
     - +1.5 ps
   * - IR drop VDD
     - 2.59%
     - 1.61% (11.3 mV, at u_dirty1)
   * - IR drop VSS
     - 2.86%
     - 1.54% (10.8 mV, at u_dirty0)
   * - Power (workload, TT)
     - not recorded
     - 158.7 mW

The denser M8 and M9 meshes took the drop under 2%; its worst points are now the register-file
macros of the dirty buffer, where the macro power enters through M4 and the M5 macro grid. The
40 ps of extra hold margin on the scan inputs closed shift hold.

The slew miss is on the lclk controller's own flops. The placer puts the controller next to the
test pins on the west edge, 217 um from the lclk pin, and clock_finish.tcl hangs its cells on
the root buffer at the pin, so the wire between them has no buffer. Runs 018 and 019 held the
controllers at their pins, and run 021 adds a buffer beside a far controller instead.
