Run 015 and 016: buffer list of the clock tree
==============================================

Run 015 left BUFx4f out of the tree's buffers and filled leaf clusters up to 40 sinks. It was
worse than run 014: mclk capture insertion 366.1 ps at SS, and the SRAM clocks only 2 ps ahead
of the registers. Run 016 (commit 1dcc2bc) left BUFx4f out alone, with the tree builder's own
cluster size:

.. list-table::
   :header-rows: 1

   * - At SS
     - Run 014
     - Run 015
     - Run 016
   * - mclk func insertion
     - 329.2 ps
     - 333.9 ps
     - 304.1 ps
   * - mclk capture insertion
     - 361.3 ps
     - 366.1 ps
     - 336.0 ps
   * - mclk skew
     - 58.6 ps
     - 70.3 ps
     - 50.0 ps
   * - lclk capture insertion
     - 315.0 ps
     - 320.7 ps
     - 311.8 ps

Run 016 meets insertion and skew in func and capture at SS, TT and FF (runs/clock_tree.csv). The
SRAM clock pins come 10.7 ps (mclk) and 24.2 ps (lclk) ahead of the register mean, against the
40 ps that clock_finish.tcl aims at with placement parasitics; hold into the SRAMs is met at
every corner all the same. The flow repeats exactly: ``make gds`` run twice gave the same final
DEF.
