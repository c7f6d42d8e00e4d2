Run 004: first clock tree and route
===================================

The placed design of run 003 was taken through the clock tree, routing, fill and the GDS
(``make gds``) with the stock tree builder, a skew bound of 30 ps, SLVT clock buffers, the SRAM
clock pins taken off the nets before the tree and hung back on it afterwards, and the
constraints read again after the tree. Hold was repaired at SS and FF with a 15 ps margin.
The run took five minutes from the floorplan, and detailed routing 25 seconds.

Clock tree
----------

The tree builder made 635 buffers on mclk, 179 on lclk, 22 on cfg_clk and 10 on scan_clk, with
a register skew of 27 ps on mclk by its own estimate. The clock check on the routed and
extracted design (``make check-clocks``) gave:

.. list-table::
   :header-rows: 1

   * - Clock, mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Register skew (ps)
     - SRAMs ahead of registers (ps)
   * - mclk func SS
     - 418.0
     - 54.0
     - 46.8
     - 9.3
   * - mclk capture SS
     - 420.4
     - 54.0
     - 46.8
     - 9.3
   * - lclk func SS
     - 376.6
     - 38.0
     - 31.2
     - 15.9
   * - mclk func FF
     - 274.6
     - 39.7
     - 39.7
     - -3.0

Insertion missed 350 ps at SS in both modes. The clock path to the latest register showed
why::

     1    4.1   36.7   13.7   13.7 ^ mclk (in)
     1   18.4   19.0   24.1   37.7 ^ clkbuf_0_mclk/Y (BUFx16f_ASAP7_75t_SL)
     2    2.3   10.0   28.9   66.6 ^ clkbuf_leaf_0_mclk/Y (BUFx12f_ASAP7_75t_SL)
     2    2.9   12.5   19.8   86.5 ^ clkbuf_1_0__f_mclk/Y (BUFx8_ASAP7_75t_SL)
     1    0.8    6.7   13.3   99.8 ^ clkbuf_leaf_1_mclk/Y (BUFx12f_ASAP7_75t_SL)
     1    1.9   15.9   18.9  118.7 ^ u_occ_mclk.u_out_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

The tree builder took the controller's own flops, its gates and its output mux for sinks of
the clock pin and balanced them against the whole tree, so 17 buffers (about 100 ps) stood
ahead of the mux. The SRAM clock pins had been hung on the nearest net whose driver's
arrival looked right, but a leaf net with ten loads and a 25 fF SRAM clock pin added about
70 ps of wire and slew (185 ps at the pin), so the SRAMs came 9 ps ahead instead of 40.

Hold repair added 12,456 buffers after the tree and 1,726 at global route, about three times
the plan's estimate: the SRAM inputs missed by up to 56 ps at FF, and the scan inputs, which
this flow times with scan_en free, missed too.

Fix
---

``flow/clock_finish.tcl`` now takes the chain out and hangs every cell of each controller on
the root buffer that its clock pin drives, and gives each SRAM clock pin a buffer of its own
beside the pin, fed from the tree net whose arrival brings the pin about 40 ps ahead, with the
wire and buffer delay measured over three rounds. A first try that hung the controller
straight on the pin (run 005's first attempt) left 30 fF on the pin's weak driver and 175 ps to
the mux output, which is why the root buffer stays.

Routing
-------

Global routing ended with 76 tracks over the adjusted capacity, all with free tracks, and
detailed routing with two violations, which its last rounds could not remove. No antenna
violation was found (the kit has no antenna rules). The flow's own timing at the end (both
corners, its own extraction) had no setup or hold miss in func.
