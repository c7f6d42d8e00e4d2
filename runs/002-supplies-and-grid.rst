Run 002 and 003: supply pins of the scan cells and the SRAM grid's halo
=======================================================================

Run 001 left two faults that its checks did not show. The floorplan check now also looks at
every supply pin, and on the DEF of run 001 it failed::

    MISS supplies: scan_en_n_tree_0_0/VDD is not on a power net
    MISS supplies: 2332 supply pins in all are not connected

All 1,166 cells were made by the scan stitch after the grid (1,093 buffers of the scan_en
tree, 69 of its inverted branch, two lockup latches and the two port buffers of the mode
pins), and nothing connected them afterwards. The stitch now runs ``global_connect`` at its
end, and its scan_en tree takes up to 32 loads a buffer instead of 24.

A power grid check on the floorplan of run 002 showed the second fault, which pdngen had
reported as a warning::

    [WARNING PDN-0257] Rails beside macro u_copy.u_page0.u_macro have no via up over two
    pitches of the straps: VDD (18.9120, 62.3610) - (45.7920, 62.3790) on M2

The SRAM grid had a halo of 2 um, as wide as the band that tapcell keeps free of rows
around a macro, so the first rail above each page buffer macro and below the lower dirty
buffer pair met no core strap. With a halo of 0.5 um the grid builds without the warning.
The remaining pieces that ``check_power_grid`` reports on the floorplan are the 256 tie
cells of the register files' write masks, which are connected once they are legalized.

Run 003 also takes the RTL with the MIG registers on the cfg_clk side (60,413 cells, 15,565
registers, 26,434 um2). The outline stays as run 001 fixed it, and the synthesized area now
fills 52.4% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 003
   * - open supply pins
     - 2,332
     - 0
   * - PDN-0257 warnings
     - 10
     - 0
   * - placed instances
     - 76,274
     - 75,596
   * - area of cells, taps and macros
     - 28,739 um2 (56.9%)
     - 28,694 um2 (56.8%)
   * - scan chains
     - 8 x 1,925
     - 8 x 1,932 to 1,933
   * - SLVT share of the cells
     - 5.2%
     - 8.8%
   * - WNS func / shift / capture
     - +12.7 / +237.1 / +12.7 ps
     - +47.8 / +162.6 / +47.8 ps
   * - worst hold func / shift / capture
     - +18.8 / +26.8 / +19.6 ps
     - +18.9 / +24.1 / +19.6 ps

Timing is at SS with ideal clocks and estimated parasitics, and TNS is 0 in every mode. The
worst path in func and capture now runs from ``u_filter.u_bank0.l4_tag[21]`` to
``buffer0_row[191]`` through 19 cells: the tag compare, the way select and the new row,
then four levels of XOR for the new entry's parity, arriving at 882 ps against 930 ps. The
L4 rows of all four banks have under 90 ps to spare, and so does the path from the banks'
L5 request to ``u_ingest.head_line``. Computing the parity of the candidate rows in L3, or
of the written entry in L5, would take the XOR levels off the L4 path.

In shift the worst path is the mclk reset to the flops it clears, within its bound of 1 ns
with 163 ps to spare. Static timing sees the raw reset reach the flops through the reset
synchronizer's bypass gate even with test_mode low, because synthesis built the bypass with
a consensus term. The path is bounded and harmless, but it is the worst one reported in
that group.

The clock tree, routing and hold at FF are still to come.
