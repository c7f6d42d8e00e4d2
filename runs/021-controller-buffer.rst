Run 021: a buffer beside the far controller
===========================================

Commit 286d7e2 adds a BUFx16f beside a clock controller that sits more than 150 um from its root
buffer, after the tree is built. Only the lclk controller qualifies (217 um). Placement and the
tree are those of run 016, so mclk is unchanged. A whole sign-off of the layout of 207ab7b (run
020, the same layout as run 016) was stopped once this fix was ready.

.. list-table::
   :header-rows: 1

   * - At SS
     - Run 016
     - Run 021
   * - lclk controller flops, clock slew at TT
     - 155.2 ps
     - under 53 ps
   * - lclk insertion, func and capture
     - 275.2 and 311.8 ps
     - 285.7 and 321.4 ps
   * - mclk insertion, func and capture
     - 304.1 and 336.0 ps
     - 304.7 and 336.7 ps
   * - mclk skew
     - 50.0 ps
     - 50.4 ps

The whole sign-off of this layout is in the README and in runs/signoff.csv.
