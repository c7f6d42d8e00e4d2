Run 010: placement timing at TRACKER_DEPTH 16
=============================================

Run 010 is ``make place-timing`` on the placement of 3720b20 (RTL of fcf1c60, TRACKER_DEPTH 16),
with ideal clocks and estimated parasitics at SS, as runs 001 to 003 were timed at depth 32.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
   * - func
     - -97.7
     - -191.5
     - +18.7
   * - shift
     - +158.5
     - 0
     - +14.3
   * - capture
     - -97.7
     - -191.5
     - +19.5

The worst path is in the copy engine's page-buffer scheduling, not in the filter bank that bound
runs 001 to 003::

    Startpoint: u_copy.order_rptr[0]$_DFFE_PN0P_
    Endpoint: u_copy.pb_enable[0]$_DFF_PN0_
         ... 25 cells ...
     1    1.1   24.6   79.7 1030.3 ^ scan_mux_367/Y (AO22x1_ASAP7_75t_L)
                            -97.7   slack (VIOLATED)

The drain order of commit 0cfcfeb (oldest slot first, one line a cycle) put a deep select in
front of the page-buffer enable, and because pb_enable has an asynchronous reset the scan swap
puts a scan mux (80 ps here) in front of its flop. This misses the -50 ps bound that placement
was to meet. The same path is repaired after the clock tree: the whole layout of run 008 meets
setup at sign-off in every mode and corner (+6.5 ps worst). The fix that we would make next is in
the RTL, registering the drain order's choice one cycle ahead and giving pb_enable a synchronous
clear so that it needs no scan mux; it was not made in this run.
