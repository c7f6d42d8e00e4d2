Run 048: make signoff from a clean clone, layout of run 046
===========================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of e21313f. The flow rebuilt the
layout of run 046 bit for bit (the same 6_final.def) in about 5 minutes, make views built every
view, and the whole sign-off and the eleven project checks ran to the end. make signoff exited 0
after 108 minutes of wall time on 15 cores. The sign-off run took 93 minutes, the last 43 of them on
the timing audit at SS alone. This run's runs/signoff.csv and runs/clock_tree.csv are the committed ones.

::

    PASS  rebuilt      10 of 10 items passed, 84 s
    PASS  slack        66 of 66 items passed, 1157 s
    PASS  power        6 of 6 items passed, 1844 s
    PASS  ir           2 of 2 items passed, 2209 s
    PASS  drc          3 of 3 items passed, 2863 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 102689 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2978 s
            note: survivor 103 (control): rtl/bime_filter_bank.sv:231: 'l4_op == OpEvict' stuck at 1
    PASS  exceptions   3 of 3 items passed, 5577 s
    PASS  clocks       24 of 24 items passed, 5579 s
    PASS  sdc          32 of 32 items passed, 5586 s
    PASS  constrained  26 of 26 items passed, 5588 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=52124 ... power_mw=161.18 period_ns=1 setup_slack_ns=0.044451 hold_slack_ns=0.002613 ...
    SIGNOFF PASS bime: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS scan-sim-final   PASS x-sim        PASS occ-sim      PASS occ-sim-netlist
    PASS check-clocks     PASS check-floorplan  PASS check-slvt  PASS feed-points
    PASS check-lef        PASS check-model  PASS check-sram-hold

Worst slack by mode and corner, from the same report (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func
     - +44.5 / +246.6 / +288.6
     - +36.6 / +19.5 / +6.1
   * - shift
     - +150.3 / +411.0 / +556.8
     - +36.6 / +19.3 / +2.6
   * - capture
     - +44.5 / +243.0 / +285.7
     - +35.2 / +15.6 / +4.8

Before and after, at SS unless stated:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 047 (layout of run 042)
     - Run 048 (layout of run 046)
   * - Sign-off verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Project checks
     - 10 of 11 pass, check-clocks fails
     - 11 of 11 pass
   * - mclk insertion, capture
     - 339.7 ps
     - 327.1 ps
   * - mclk skew, corrected count
     - 87.7 ps
     - 66.5 ps
   * - Worst setup / hold
     - +47.6 / +3.6 ps
     - +44.5 / +2.6 ps
   * - Power (workload, TT)
     - 161.08 mW
     - 161.18 mW
   * - IR drop VDD / VSS
     - 1.57% / 1.59%
     - 1.57% / 1.59%
   * - Routed cells (taps, fill and decap not counted)
     - 74,326
     - 73,965
   * - make signoff wall time
     - 126 minutes
     - 109 minutes

The block is still not signed off, because the lookup bound of the requirements stands in
signoff/pending (lookup-latency), which neither sign-off nor make signoff judges. DRC ran on 111
of the 551 windows that sign-off draws from, as in every earlier run. The worst hold is +2.6 ps in
shift at FF, from the link FIFO's Gray read pointer into the first stage of its synchronizer, a
path that runs on scan_clk at both ends in shift. That is less than the 4 to 6 ps that hold inside
a block is known to lose in flat timing at a top, so a top should time this path flat.
