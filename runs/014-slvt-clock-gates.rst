Run 014: SLVT clock gates and insertion from the clock pin
==========================================================

Commit 862779f swaps every functional clock gate (ICGx1 RVT to ICGx2 SLVT) before the tree, as
well as the controller cells, and drops the M5 wire estimate of run 013. check_clocks.tcl now
counts insertion from the input of the first cell behind the clock pin, so the constraints'
driving cell (19 ps at SS), which the timer puts ahead of the pin, is no longer counted.

.. list-table::
   :header-rows: 1

   * - mclk at SS
     - Run 013 (with the driving cell)
     - Run 014 (from the pin)
   * - func insertion
     - 377.5 ps
     - 329.2 ps
   * - capture insertion
     - 409.9 ps
     - 361.3 ps
   * - skew
     - 80.7 ps
     - 58.6 ps

Capture still missed by 11 ps. The latest registers (about 1,200, under leaf buffers 47 to 87 of
the mclk tree) came 20 ps after the bulk, through a BUFx4f at the fourth level that drove 18 fF
at a 54 ps slew::

     4   17.9   54.4   43.1 1235.7 ^ clkbuf_4_2_0__016689_/Y (BUFx4f_ASAP7_75t_SL)

Sizing the controller further does not help: with the routed parasitics, ICGx3 to ICGx8DC and
OR2x4 or OR2x6 all made the capture path 1 to 8 ps slower than ICGx2 and OR2x2.
