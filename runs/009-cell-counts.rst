Run 009: cell counts at both tracker depths
===========================================

TRACKER_DEPTH was chosen from the cell counts of the first synthesis and placements. The placed
and routed counts leave out taps, fill and the 20 macros.

.. list-table::
   :header-rows: 1

   * - TRACKER_DEPTH
     - RTL commit
     - Synthesized
     - Placed
     - Routed
     - Source
   * - 32
     - 08187a4
     - 60,133
     -
     -
     - first synthesis, which sized the core
   * - 32
     - 8ede6af
     - 60,413
     - 68,043
     -
     - run 003
   * - 16
     - 08187a4
     - 55,608
     -
     -
     - trial synthesis with the parameter set to 16
   * - 16
     - fcf1c60
     - 57,637
     - 65,431
     - 76,697
     - runs 008 and the placement of 3720b20

The requirements expect about 50,000 placed instances. Both depths lie well above that, so we
took 16, the legal depth nearest it. At placement the ratio of placed to synthesized cells is
about 1.13 (port buffers, scan muxes and repair). Clock tree and hold repair add another 11,000
cells, most of them hold buffers on the SRAM inputs and on scan paths in shift, which the plan
estimated at about 10,000. We did not pad or cut function to reach the size; the miss stands in
the README's targets table.
