Run 007: TRACKER_DEPTH 16
=========================

Run 007 takes the RTL of 2ebe2be, with TRACKER_DEPTH 16 as the default, from a clean export of
the repository through synthesis to GDS (``make gds``), with the scripts of run 006b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006b (depth 32)
     - Run 007 (depth 16)
   * - sequential cells
     - 15,663
     - 14,895
   * - design area (cells and macros), utilization
     - 29,855 um2, 59%
     - 29,307 um2, 58%
   * - flow setup slack at the end (func, SS and FF)
     - +46.6 ps
     - +62.4 ps
   * - gcell edges over the adjusted capacity at global route (all with free tracks)
     - 2
     - 3
   * - detailed routing violations at the end
     - 0
     - 0
   * - SLVT share of the cells
     - 5.7%
     - 2.8%

Clock figures (``make check-clocks``, routed and extracted):

.. list-table::
   :header-rows: 1

   * - Clock, mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Register skew (ps)
     - SRAMs ahead (ps)
   * - mclk func SS
     - 349.5
     - 71.3
     - 33.6
     - 39.8
   * - mclk capture SS
     - 405.1
     - 71.3
     - 33.6
     - 39.8
   * - mclk func FF
     - 222.9
     - 43.5
     - 28.6
     - 22.5
   * - lclk func SS
     - 324.9
     - 48.3
     - 13.0
     - 37.5
   * - lclk capture SS
     - 383.8
     - 48.3
     - 13.0
     - 37.5

mclk now meets 350 ps in func at SS with half a picosecond to spare, and both clocks still
miss it in capture, where the pulse gate and the OR come on top.

Sign-off of slack and electrical
--------------------------------

``signoff run signoff/bime.toml --only slack,electrical,routing`` passed the electrical
checks and setup everywhere, and failed hold in shift on the request FIFO's words::

    fail hold/shift/SS: -0.10988 ns (at least 0), u_ingest.u_req_fifo.entries[15][28]$_DFFE_PP_/QN
         to u_ingest.u_req_fifo.rdata[28]$_DFFE_PP_/D; 25 of 43028 endpoints miss
    fail hold/shift/FF: -0.087461 ns (at least 0), u_ingest.u_req_fifo.entries[15][13]$_DFFE_PP_/QN
         to u_ingest.u_req_fifo.rdata[13]$_DFFE_PP_/D; 42 of 43028 endpoints miss

The shift repair had ended at +15 ps on these paths, but the repairs at global route, which
time func, where the FIFO words cross from lclk to mclk without a hold check, took 328
buffers out again. ``flow/mode_hold.tcl`` now keeps every cell that the test-mode repairs
add (run 008).
