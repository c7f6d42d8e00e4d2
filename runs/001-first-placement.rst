Run 001: first synthesis and placement of the full design
==========================================================

The RTL at commit 08187a4 was synthesized flat at the slow corner and taken through the
floorplan, the scan swap, the first placement with the scan stitch, and the flow's global
and detailed placement (``make place place-timing check-floorplan placed-picture``). This
run fixed the outline.

Synthesis
---------

Synthesis gave 60,133 cells with 15,496 registers, and 26,396 um2 of area with the 20
macros (17,790 um2), so the cells take 8,606 um2. Its own estimate of the layout missed the
1 ns clock by 22 ps on the filter bank's L4 row. Of the cells 91% are RVT, 5% LVT and 4%
SLVT. About 14,800 inverters come from the flops, which have only QN, and about 12,800 AND-OR
cells from the load enables of registers.

Outline
-------

At 52% and 1.6:1 the core is 285.01 x 177.12 um (height in whole 2.16 um steps, so the
ratio is 1.609), inside a die of 289.33 x 181.44 um. The synthesized area fills 52.3% of it.
``BIME_SYNTH_AREA`` in ``flow/config.mk`` holds this figure from now on.

Scan
----

13,910 flops were swapped for SDFH, and 1,490 flops with an asynchronous reset got a scan
mux. 20 synchronizer and controller instances stay off the chains. The eight chains hold
1,925 elements each and pass from one clock tree to another twice, through two lockup
latches.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed instances
     - 76,274 (68,721 cells with 4,203 buffers, 7,533 taps, 20 macros)
   * - area of cells, taps and macros
     - 28,739 um2, 56.9% of the core
   * - global placement overflow
     - 0.099
   * - SLVT share of the cells
     - 5.2%

Timing at SS with ideal clocks and estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - func
     - +12.7
     - 0
     - +18.8
   * - shift
     - +237.1
     - 0
     - +26.8
   * - capture
     - +12.7
     - 0
     - +19.6

The worst paths in func and capture, by register group::

    slack  ends  from                           to
     12.7    59  u_filter.u_bank2.l4_row        u_filter.u_bank2.l4_row
     28.1    70  u_filter.u_bank2.l4_row        u_filter.u_bank2.buffer0_row
     40.8    34  u_filter.u_bank2.l4_row        u_filter.u_bank2.buffer1_row
     43.1    67  u_filter.u_bank0.rec_tag       u_tracker.mark
     52.8    17  u_filter.u_bank0.l4_row        u_filter.u_bank0.l4_row
     89.8    30  u_tracker.grant_turn           u_tracker.mark

The worst one runs through 21 cells, from ``l4_row[53]`` through the compare, the way
select and the new row to ``l4_row[63]``, and arrives at 917 ps against 930 ps. The L4 row
of every bank has less than 90 ps to spare, and so does the tracker's line match from the
banks' recall tags. Clock latency, skew and the clock's derate come on top after the tree, so
these paths are the first candidates for the RTL. In shift the worst path is the mclk reset
through its synchronizer's bypass, bounded to 1 ns, with 237 ps to spare.

The floorplan check passed: utilization, keep-out, pin sides, macro orientation and places,
eight chains of equal length, and the routing layers. It did not yet look at supply pins,
and the cells that the scan stitch makes were in fact left off the supply nets (run 002).

Not checked
-----------

No clock tree was built, so clock latency, skew and the SRAM hold are not known. Hold at
FF was not timed. The early sign-off run needs the sign-off configuration.
