Run 006: hold in the test modes, port buffers and the first whole sign-off
==========================================================================

Run 006 takes the RTL of 9d3772c (TRACKER_DEPTH still 32) from synthesis to GDS with the hold
repair of shift and capture (``flow/mode_hold.tcl``) and the dirty buffer pairs 0.5 um
apart. Run 006b is the same from a clean export of the repository, with the port buffers of
the signal inputs restored and kept (``make gds``). The whole sign-off ran on run 006
(``signoff run signoff/bime.toml --out build/signoff/full``, from the clean export).

Flow
----

The test-mode repair found what the functional repair cannot see, and ended at the margin::

    mode shift before: hold -29.9 ps
    mode shift after: hold 15.0 ps
    mode capture before: hold -73.2 ps
    mode capture after: hold 15.0 ps

In run 006b five scan inputs had lost their port buffers in the repairs after placement
(``scan_in[1]``, ``[2]``, ``[4]``, ``[5]``, ``[6]``); run 004's sign-off had failed
``electrical/port_buffers`` on ``mc_rd_data_valid`` and ``scan_in[0]`` for the same reason.
Run 006b adds them back after the tree and keeps all 1,609 port buffers from later repairs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
     - Run 006b
   * - flow setup slack at the end (func, SS and FF)
     - +97.1 ps
     - +44.6 ps
     - +46.6 ps
   * - gcell edges over the adjusted capacity at global route (all with free tracks)
     - 14
     - 2
     - 2
   * - detailed routing violations at the end
     - 2
     - 0
     - 0
   * - design area (cells and macros), utilization
     - 30,324 um2, 60%
     - 29,879 um2, 59%
     - 29,855 um2, 59%
   * - SLVT share of the cells (``make check-slvt``)
     - 
     - 3.6%
     - 5.7%

Clock tree
----------

``make check-clocks`` on run 006 (routed and extracted, the tree is the same in 006b):

.. list-table::
   :header-rows: 1

   * - Clock, mode, corner
     - Insertion (ps)
     - Skew (ps)
     - Register skew (ps)
     - SRAMs ahead (ps)
   * - mclk func SS
     - 383.6
     - 71.3
     - 36.2
     - 47.2
   * - mclk capture SS
     - 429.3
     - 71.3
     - 36.2
     - 47.2
   * - mclk func FF
     - 246.2
     - 45.5
     - 26.9
     - 25.5
   * - lclk func SS
     - 323.0
     - 50.0
     - 19.5
     - 33.1
   * - lclk capture SS
     - 378.5
     - 50.0
     - 19.5
     - 33.1
   * - lclk capture FF
     - 245.9
     - 30.1
     - 12.3
     - 20.6

Skew is within 80 ps in every case. Insertion misses 350 ps at SS: mclk in both modes and
lclk in capture, where the pulse gate and the OR add about 46 ps. The tree has eight levels
below the controller. On the placed design, before the tree, the same check fails as it
must (``make check-clocks-fails``)::

    MISS mclk func SS: insertion 39543.7 ps (limit 350), skew 25988.0 ps (limit 80)

Sign-off
--------

Setup passed in every mode and corner, and hold everywhere but two scan input paths in shift
at FF::

    fail hold/shift/FF: -0.005026 ns (at least 0), scan_in[7] to
         u_filter.u_bank1.buffer0_row[200]$_DFFE_PP_/SI; 2 of 45044 endpoints miss

Worst slack by mode and corner in sign-off (ns, extracted, 5% OCV; from the reports in
``build/signoff/full/timing``):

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
     - +0.050
     - +0.169
     - +0.226
     - +0.035
     - +0.022
     - +0.008
   * - shift
     - +0.067
     - +0.370
     - +0.539
     - +0.011
     - +0.003
     - -0.005
   * - capture
     - +0.044
     - +0.164
     - +0.223
     - +0.035
     - +0.022
     - +0.008

Lines of the sign-off report for the layout checks::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      14 of 14 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    N/A   antenna      the kit has no antenna rules

Before the test-mode repair (run 005b) hold had missed in shift by up to 147 ps on 87 to 118
endpoints and in capture by 110 ps. The electrical checks, placement, grid, macros, lvs,
equivalence and the RTL check passed. The failures that the layout does not cause are listed
in signoff/pending with their causes: the structure check (constant and unread register port
bits), crossings (no entry yet), and the netlist runs of the bench, which stop at scan_out
because the bench expects it tied low as in the RTL.
