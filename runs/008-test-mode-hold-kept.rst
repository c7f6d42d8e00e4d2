Run 008: test-mode hold cells kept
==================================

Run 008 repeats run 007 (TRACKER_DEPTH 16, clean export) with the cells of the shift and
capture hold repairs kept from the functional repairs that follow (``flow/mode_hold.tcl``
marks them). The shift repair added 1,238 cells and the capture repair 61. Global routing ended
with 3 gcell edges over the adjusted capacity (all with free tracks) and detailed routing with
no violation. Design area is 29,338 um2 (58%), and 5.8% of the cells are SLVT. The clock tree
is the one of run 007.

``signoff run signoff/bime.toml --only slack,electrical,routing`` passed the electrical checks,
and its worst slack by mode and corner was (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.007
     - +0.192
     - +0.241
     - +0.034
     - +0.023
     - +0.011
   * - shift
     - +0.099
     - +0.398
     - +0.566
     - +0.017
     - -0.004
     - -0.016
   * - capture
     - +0.007
     - +0.186
     - +0.238
     - +0.034
     - +0.023
     - +0.011

The routing check passed (6 of 6 items, 629,970 um of signal wire). The request FIFO words
of run 007 now meet hold. What is left is one scan input::

    fail hold/shift/TT: -0.003736 ns (at least 0), scan_in[7] to
         u_filter.u_bank0.buffer0_row[151]$_DFFE_PP_/SI; 1 of 43028 endpoints miss
    fail hold/shift/FF: -0.015836 ns (at least 0), scan_in[7] to
         u_filter.u_bank0.buffer0_row[151]$_DFFE_PP_/SI; 2 of 43028 endpoints miss

The kept hold cells cost setup where they sit on bounded crossings: the worst setup path in
func is now ``u_regs.fetch_pop`` to ``u_regs.fetch_head[19]``, a register port crossing held to
its 1 ns bound, with five hold buffers of the shift repair on it (+6.5 ps at SS). In shift these
crossings are paths of one clock only because scan_en is left free in that mode, so their data
inputs are timed although the registers shift. A hold margin on the scan inputs, and a look at
whether those crossings need a hold check in shift at all, are the next steps.
