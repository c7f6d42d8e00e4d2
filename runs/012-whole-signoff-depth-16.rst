Run 012: whole sign-off of run 008
==================================

``signoff run signoff/bime.toml -D flow=... --out build/signoff/full16 -j 8`` on the routed
layout of run 008 (RTL of fcf1c60, TRACKER_DEPTH 16), with the crossing and structure entries of
7db08a7. The lines of the report as far as the run had got::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        18 of 18 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    18 of 18 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  slack        64 of 66 items passed
            fail hold/shift/TT: -0.003736 ns, scan_in[7] to u_filter.u_bank0.buffer0_row[151]$_DFFE_PP_/SI
            fail hold/shift/FF: -0.015836 ns, scan_in[7] to u_filter.u_bank0.buffer0_row[151]$_DFFE_PP_/SI
    PASS  corners      14 of 14 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.5884 % (at most 2), 18.1 mV at u_dirty3.u_macro (156.846, 120.48)
            fail drop/VSS: 2.8624 % (at most 2), 20 mV at clkbuf_leaf_3__016688_ (140.562, 10.26)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

The power and IR figures are estimates, since the SRAMs' power is only the specification's macro
powers. The timing audit of the three modes (sdc, constrained, exceptions, clocks) had run for
45 minutes without a result when this record was written, and goals, faults and record had not
started, so the run has no verdict. gatesim passing shows that the bench, without its scan_out
check, runs on the routed netlist.

The IR drop is the new miss. Its cause has not been analysed yet; it is listed in signoff/pending.
